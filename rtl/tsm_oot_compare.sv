module tsm_oot_compare #(
  parameter int WINNERS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load,
  input  logic [15:0] live,
  input  logic [16*13-1:0] position,
  input  logic [16*9-1:0] angle,
  input  logic [WINNERS-1:0] winner_valid,
  input  logic [WINNERS-1:0] winner_sector,
  input  logic [2*WINNERS-1:0] winner_station,
  input  logic [12*WINNERS-1:0] winner_position,
  input  logic [9*WINNERS-1:0] winner_angle,
  input  logic [11:0] position_window,
  input  logic [8:0] angle_window,
  input  logic [11:0] neighbour_offset,
  input  logic oot_enable,
  output logic [15:0] drop
);

  // window bounds of each winner, in the common frame with the offset in force now
  logic [WINNERS-1:0][13:0] position_low;
  logic [WINNERS-1:0][13:0] position_high;
  logic [WINNERS-1:0][10:0] angle_low;
  logic [WINNERS-1:0][10:0] angle_high;

  for (genvar k = 0; k < WINNERS; k++) begin : g_winner
    logic [13:0] own;
    logic [13:0] offset;
    logic [10:0] centre;

    assign own = {2'b00, winner_position[12*k +: 12]};
    assign offset = winner_sector[k] ? {2'b00, neighbour_offset} : 14'd0;
    assign position_low[k] = own + offset - {2'b00, position_window};
    assign position_high[k] = own + offset + {2'b00, position_window};
    assign centre = {{2{winner_angle[9*k+8]}}, winner_angle[9*k +: 9]};
    assign angle_low[k] = centre - {2'b00, angle_window};
    assign angle_high[k] = centre + {2'b00, angle_window};
  end

  // compare units
  // a winner can drop only segments of its own station, so each winner is compared with
  // the four segments of the station in its station field, not with all sixteen
  logic [WINNERS-1:0][3:0] duplicate;

  for (genvar k = 0; k < WINNERS; k++) begin : g_compare
    logic [1:0] station;

    assign station = winner_station[2*k +: 2];

    for (genvar m = 0; m < 4; m++) begin : g_member
      localparam int First = 8 * (m / 2) + m % 2;

      logic [3:0][12:0] candidate_position;
      logic [3:0][8:0] candidate_angle;
      logic [13:0] segment_position;
      logic [8:0] segment_angle;
      logic [10:0] segment_angle_biased;
      logic position_inside;
      logic angle_inside;

      for (genvar n = 0; n < 4; n++) begin : g_candidate
        assign candidate_position[n] = position[13*(First+2*n) +: 13];
        assign candidate_angle[n] = angle[9*(First+2*n) +: 9];
      end

      assign segment_position = {1'b0, candidate_position[station]};
      assign segment_angle = candidate_angle[station];
      assign position_inside = (position_low[k][13] | (segment_position >= position_low[k]))
                             & (segment_position <= position_high[k]);

      // signed bounds, compared unsigned with their sign bits inverted
      assign segment_angle_biased = {~segment_angle[8], {2{segment_angle[8]}}, segment_angle[7:0]};
      assign angle_inside = (segment_angle_biased >= {~angle_low[k][10], angle_low[k][9:0]})
                          & (segment_angle_biased <= {~angle_high[k][10], angle_high[k][9:0]});
      assign duplicate[k][m] = winner_valid[k] & position_inside & angle_inside;
    end
  end

  logic [15:0] drop_next;

  for (genvar i = 0; i < 16; i++) begin : g_segment
    localparam logic [1:0] Station = 2'((i / 2) % 4);
    localparam int Member = 2 * (i / 8) + i % 2;

    logic [WINNERS-1:0] hit;

    for (genvar k = 0; k < WINNERS; k++) begin : g_winner
      assign hit[k] = duplicate[k][Member] & (winner_station[2*k +: 2] == Station);
    end

    assign drop_next[i] = oot_enable & live[i] & (|hit);
  end

  // drop register
  logic gated_clk;

  tsm_clock_gate u_gate (
    .clk        (clk),
    .enable     (load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= '0;
    end else begin
      drop <= drop_next;
    end
  end

endmodule
