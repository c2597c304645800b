module tsm_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        packet_strobe,
  input  logic        packet_valid,
  input  logic [31:0] packet,
  output logic        ghost_enable,
  output logic        oot_enable,
  output logic [7:0]  offset,
  output logic        offset_change,
  output logic [11:0] position_window,
  output logic [8:0]  angle_window,
  output logic [11:0] neighbour_offset,
  output logic [13:0] cross_low,
  output logic [13:0] cross_high,
  output logic [63:0] rank_table
);

  localparam logic [63:0] RANK_RESET = 64'hFEDC_BA98_7654_3210;

  logic [3:0] address;
  logic       take;
  logic       control_load;
  logic       offset_load;
  logic       window_load;
  logic       neighbour_load;
  logic       control_clk;
  logic       offset_clk;
  logic       window_clk;
  logic       neighbour_clk;
  logic [6:0] unused_packet;
  logic       in_reset;

  // the gates also open during reset, so these registers take their reset
  // values even where the synchronized reset never falls (a simulation that
  // starts from zero).
  assign in_reset = !rst_n;

  // decode
  assign address = packet[31:28];
  assign take = packet_strobe && packet_valid;
  assign control_load = take && (address == 4'd0);
  assign offset_load = take && (address == 4'd1) && (packet[7:4] != 4'd0);
  assign window_load = take && (address == 4'd2);
  assign neighbour_load = take && (address == 4'd3);
  assign unused_packet = packet[27:21];

  // control word
  // this leaf keeps room for the late_enable flop of bit 2.
  tsm_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_load || in_reset),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ghost_enable <= 1'b1;
      oot_enable <= 1'b1;
    end else begin
      ghost_enable <= packet[0];
      oot_enable <= packet[1];
    end
  end

  // read offset
  tsm_clock_gate u_offset_gate (
    .clk        (clk),
    .enable     (offset_load || in_reset),
    .test_enable(scan_en),
    .gated_clk  (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 8'd32;
    end else begin
      offset <= packet[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_change <= 1'b0;
    end else begin
      offset_change <= offset_load && (packet[7:0] != offset);
    end
  end

  // windows
  tsm_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (window_load || in_reset),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_window <= 12'd16;
      angle_window <= 9'd8;
    end else begin
      position_window <= packet[11:0];
      angle_window <= packet[20:12];
    end
  end

  // neighbour offset
  tsm_clock_gate u_neighbour_gate (
    .clk        (clk),
    .enable     (neighbour_load || in_reset),
    .test_enable(scan_en),
    .gated_clk  (neighbour_clk)
  );

  always_ff @(posedge neighbour_clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbour_offset <= 12'd0;
    end else begin
      neighbour_offset <= packet[11:0];
    end
  end

  // window of a cross-sector position difference, home minus neighbour
  // these follow the window and offset registers one cycle later; the ghost compares
  // read them no earlier than the crossing after a packet, when both are settled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_low <= -14'sd16;
      cross_high <= 14'd16;
    end else begin
      cross_low <= {2'b00, neighbour_offset} - {2'b00, position_window};
      cross_high <= {2'b00, neighbour_offset} + {2'b00, position_window};
    end
  end

  // rank table
  for (genvar k = 0; k < 4; k++) begin : g_rank
    logic        rank_load;
    logic        rank_clk;
    logic [15:0] ranks;

    assign rank_load = take && (address == 4'(4 + k));

    tsm_clock_gate u_rank_gate (
      .clk        (clk),
      .enable     (rank_load || in_reset),
      .test_enable(scan_en),
      .gated_clk  (rank_clk)
    );

    always_ff @(posedge rank_clk or negedge rst_n) begin
      if (!rst_n) begin
        ranks <= RANK_RESET[16*k+:16];
      end else begin
        ranks <= packet[15:0];
      end
    end

    assign rank_table[16*k+:16] = ranks;
  end

endmodule
