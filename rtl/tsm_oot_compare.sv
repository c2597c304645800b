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
  input  logic [2*WINNERS-1:0] winner_station,
  input  logic [14*WINNERS-1:0] winner_position_low,
  input  logic [14*WINNERS-1:0] winner_position_high,
  input  logic [11*WINNERS-1:0] winner_angle_low,
  input  logic [11*WINNERS-1:0] winner_angle_high,
  input  logic oot_enable,
  output logic [15:0] drop
);

  // window bounds of each winner
  logic [WINNERS-1:0][13:0] position_low;
  logic [WINNERS-1:0][13:0] position_high;
  logic [WINNERS-1:0][10:0] angle_low;
  logic [WINNERS-1:0][10:0] angle_high;

  assign position_low = winner_position_low;
  assign position_high = winner_position_high;
  assign angle_low = winner_angle_low;
  assign angle_high = winner_angle_high;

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
