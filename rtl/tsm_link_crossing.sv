module tsm_link_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_sync,
  input  logic        synced_next,
  input  logic [1:0]  phase_next,
  input  logic [11:0] bunch_next,
  input  logic [7:0]  buffer_next,
  input  logic        count_step,
  output logic [7:0]  buffer_count,
  output logic [11:0] bunch,
  output logic        resync,
  output logic        word_strobe,
  output logic        close_strobe,
  output logic        word_phase
);

  logic        sync_captured;
  logic        synced;
  logic [1:0]  phase_count;
  logic [11:0] bunch_count;
  logic        orbit_start;
  logic [1:0]  phase;
  logic        count_clk;

  // local copy of the crossing counters
  // every link channel keeps its own copy, so that the write logic decodes the crossing from registers
  // beside it; keep stops synthesis from merging the copies, which load the same values.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_captured <= 1'b0;
      synced <= 1'b0;
      phase_count <= 2'd0;
    end else begin
      sync_captured <= link_sync;
      synced <= synced_next;
      phase_count <= phase_next;
    end
  end

  tsm_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (count_step || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  (* keep *)
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch_count <= 12'd0;
      buffer_count <= 8'd0;
    end else begin
      bunch_count <= bunch_next;
      buffer_count <= buffer_next;
    end
  end

  // resynchronization, as in the crossing unit
  assign orbit_start = (phase_count == 2'd1) && (bunch_count == 12'd0);
  assign resync = sync_captured && !(synced && orbit_start);
  assign phase = sync_captured ? 2'd1 : phase_count;
  assign bunch = sync_captured ? 12'd0 : bunch_count;

  // write side strobes
  assign word_strobe = (phase != 2'd0) && (synced || sync_captured);
  assign close_strobe = (phase == 2'd0) && synced;

  // a word arriving now is in phase 0 or 1, or link_sync makes it phase 0
  assign word_phase = (phase != 2'd2) || link_sync;

endmodule
