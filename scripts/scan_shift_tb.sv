module scan_shift_tb;

  localparam int CORE_CHAINS = 8;

  logic core_clk = 1'b0;
  logic ro_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ro_rst_n = 1'b1;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic [255:0] trk_data;
  logic [7:0] trk_valid;
  logic [7:0] trk_sector;
  logic [143:0] ro_out_data;
  logic ro_out_valid;

  int cycles;
  int unsigned seed;

  tsm dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .link_data   (256'd0),
    .link_valid  (8'd0),
    .link_sync   (1'b0),
    .trk_data    (trk_data),
    .trk_valid   (trk_valid),
    .trk_sector  (trk_sector),
    .ro_clk      (ro_clk),
    .ro_rst_n    (ro_rst_n),
    .ro_in_data  (144'd0),
    .ro_in_valid (1'b0),
    .ro_out_data (ro_out_data),
    .ro_out_valid(ro_out_valid),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // a shift must never write or read an SRAM
  bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_access_monitor u_access_monitor (
    .write_clk   (A_CLK),
    .write_select(A_MEN),
    .read_clk    (B_CLK),
    .read_select (B_MEN)
  );

  // shift clocks, 50 MHz each, with the readout clock offset
  always #10 core_clk = ~core_clk;

  initial begin
    #7;
    forever #10 ro_clk = ~ro_clk;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL no +cycles given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  // sample each output on the falling edge, then present the next input bit
  initial begin
    @(negedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in[CORE_CHAINS-1:0] = CORE_CHAINS'($urandom);
      $display("core %0d in %b out %b", cycle, scan_in[CORE_CHAINS-1:0], scan_out[CORE_CHAINS-1:0]);
      @(negedge core_clk);
    end
  end

  initial begin
    @(negedge ro_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in[8] = 1'($urandom);
      $display("ro %0d in %b out %b", cycle, scan_in[8], scan_out[8]);
      @(negedge ro_clk);
    end
    #40;
    $display("done");
    $finish;
  end

endmodule

module sram_access_monitor (
  input logic write_clk,
  input logic write_select,
  input logic read_clk,
  input logic read_select
);

  always @(posedge write_clk) begin
    if (write_select !== 1'b0) begin
      $display("sram access port A %m");
    end
  end

  always @(posedge read_clk) begin
    if (read_select !== 1'b0) begin
      $display("sram access port B %m");
    end
  end

endmodule
