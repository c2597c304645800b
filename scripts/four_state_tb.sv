`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime CORE_HALF = 4.15835ns;
  localparam realtime READOUT_HALF = 5ns;

  logic core_clk = 1'b0;
  logic ro_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic ro_rst_n = 1'bx;
  logic link_sync = 1'b0;
  logic [255:0] trk_data;
  logic [7:0] trk_valid;
  logic [7:0] trk_sector;
  logic [143:0] ro_out_data;
  logic ro_out_valid;
  logic [8:0] scan_out;

  int cycles;
  int sync_cycle;

  tsm dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .link_data   (256'd0),
    .link_valid  (8'd0),
    .link_sync   (link_sync),
    .trk_data    (trk_data),
    .trk_valid   (trk_valid),
    .trk_sector  (trk_sector),
    .ro_clk      (ro_clk),
    .ro_rst_n    (ro_rst_n),
    .ro_in_data  (144'd0),
    .ro_in_valid (1'b0),
    .ro_out_data (ro_out_data),
    .ro_out_valid(ro_out_valid),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(READOUT_HALF) ro_clk = ~ro_clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("no +cycles given");
      $finish;
    end
    if (!$value$plusargs("sync_cycle=%d", sync_cycle)) begin
      sync_cycle = -1;
    end
  end

  // each reset low for its minimum of two rising edges of its own clock
  initial begin
    #1;
    core_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("core_release %0t", $time);
  end

  initial begin
    #1;
    ro_rst_n = 1'b0;
    repeat (2) @(posedge ro_clk);
    @(negedge ro_clk);
    ro_rst_n = 1'b1;
    $display("ro_release %0t", $time);
  end

  // outputs settle after the rising edge, so each cycle is sampled at the falling edge
  initial begin
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      link_sync = (cycle == sync_cycle);
      $display("core %0d %0t trk_valid %b trk_sector %b scan_out %b trk_data_unknown %0d", cycle, $time,
               trk_valid, trk_sector, scan_out[7:0], $countbits(trk_data, 1'bx, 1'bz));
    end
    $display("done");
    $finish;
  end

  initial begin
    forever begin
      @(negedge ro_clk);
      $display("ro %0t ro_out_valid %b scan_out %b ro_out_data_unknown %0d", $time, ro_out_valid, scan_out[8],
               $countbits(ro_out_data, 1'bx, 1'bz));
    end
  end

endmodule
