module tsm #(
  parameter int WINNERS = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [255:0] link_data,
  input  logic [7:0]   link_valid,
  input  logic         link_sync,
  output logic [255:0] trk_data,
  output logic [7:0]   trk_valid,
  output logic [7:0]   trk_sector,
  input  logic         ro_clk,
  input  logic         ro_rst_n,
  input  logic [143:0] ro_in_data,
  input  logic         ro_in_valid,
  output logic [143:0] ro_out_data,
  output logic         ro_out_valid,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic         core_reset_n;
  logic         readout_reset_n;
  logic         synced_next;
  logic [1:0]   phase_next;
  logic [11:0]  bunch_next;
  logic [7:0]   buffer_next;
  logic         count_step;
  logic         resync;
  logic         packet_strobe;
  logic [7:0]   read_address;
  logic         read_start;
  logic         read_second;
  logic         slot0_load;
  logic         slot1_load;
  logic         read_empty;
  logic         ghost_load;
  logic         sort_load;
  logic [3:0]   send_tag;
  logic         ghost_enable;
  logic         oot_enable;
  logic [7:0]   offset;
  logic         offset_change;
  logic [11:0]  position_window;
  logic [8:0]   angle_window;
  logic [11:0]  neighbour_offset;
  logic [13:0]  cross_low;
  logic [13:0]  cross_high;
  logic [63:0]  rank_table;
  logic [31:0]  captured_word [8];
  logic         captured_valid [8];
  logic [431:0] segments;
  logic [15:0]  cancel;
  logic [8:0]   unused_scan_in;

  // resets
  tsm_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_n     (core_rst_n),
    .scan_mode   (scan_mode),
    .sync_reset_n(core_reset_n)
  );

  tsm_reset_sync u_readout_reset (
    .clk         (ro_clk),
    .reset_n     (ro_rst_n),
    .scan_mode   (scan_mode),
    .sync_reset_n(readout_reset_n)
  );

  // crossing timing
  tsm_crossing u_crossing (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .link_sync    (link_sync),
    .offset       (offset),
    .offset_change(offset_change),
    .synced_next  (synced_next),
    .phase_next   (phase_next),
    .bunch_next   (bunch_next),
    .buffer_next  (buffer_next),
    .count_step   (count_step),
    .resync       (resync),
    .packet_strobe(packet_strobe),
    .read_address (read_address),
    .read_start   (read_start),
    .read_second  (read_second),
    .slot0_load   (slot0_load),
    .slot1_load   (slot1_load),
    .read_empty   (read_empty),
    .ghost_load   (ghost_load),
    .sort_load    (sort_load),
    .send_tag     (send_tag)
  );

  // configuration from link 0
  tsm_config u_config (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .packet_strobe   (packet_strobe),
    .packet_valid    (captured_valid[0]),
    .packet          (captured_word[0]),
    .ghost_enable    (ghost_enable),
    .oot_enable      (oot_enable),
    .offset          (offset),
    .offset_change   (offset_change),
    .position_window (position_window),
    .angle_window    (angle_window),
    .neighbour_offset(neighbour_offset),
    .cross_low       (cross_low),
    .cross_high      (cross_high),
    .rank_table      (rank_table)
  );

  // link buffers
  for (genvar i = 0; i < 8; i++) begin : u_link
    // link 0 captures in every phase, since it also carries the configuration packet
    localparam bit EVERY_PHASE = (i == 0);
    logic [7:0]  buffer_count;
    logic [11:0] bunch;
    logic        link_resync;
    logic        word_strobe;
    logic        close_strobe;
    logic        word_phase;
    logic        write_enable;
    logic [8:0]  write_address;
    logic [31:0] write_data;
    logic        read_enable;
    logic [8:0]  sram_address;
    logic [31:0] read_data;

    tsm_link_crossing u_crossing (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .link_sync    (link_sync),
      .synced_next  (synced_next),
      .phase_next   (phase_next),
      .bunch_next   (bunch_next),
      .buffer_next  (buffer_next),
      .count_step   (count_step),
      .buffer_count (buffer_count),
      .bunch        (bunch),
      .resync       (link_resync),
      .word_strobe  (word_strobe),
      .close_strobe (close_strobe),
      .word_phase   (word_phase)
    );

    tsm_link_write u_write (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .link_word     (link_data[32*i+:32]),
      .link_valid    (link_valid[i]),
      .buffer_count  (buffer_count),
      .bunch         (bunch),
      .resync        (link_resync),
      .word_strobe   (word_strobe),
      .close_strobe  (close_strobe),
      .capture_phase (word_phase || EVERY_PHASE),
      .captured_word (captured_word[i]),
      .captured_valid(captured_valid[i]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );

    tsm_sram u_sram (
      .clk          (core_clk),
      .scan_mode    (scan_mode),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data),
      .read_enable  (read_enable),
      .read_address (sram_address),
      .read_data    (read_data)
    );

    tsm_buffer_read u_read (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .read_address(read_address),
      .read_start  (read_start),
      .read_second (read_second),
      .slot0_load  (slot0_load),
      .slot1_load  (slot1_load),
      .read_empty  (read_empty),
      .read_enable (read_enable),
      .sram_address(sram_address),
      .read_data   (read_data),
      .segments    (segments[54*i+:54])
    );
  end

  // ghost compare per station, links s and s + 4
  for (genvar s = 0; s < 4; s++) begin : u_station
    tsm_ghost_compare u_ghost (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .load            (ghost_load),
      .segments        ({segments[54*(s+4)+:54], segments[54*s+:54]}),
      .position_window (position_window),
      .angle_window    (angle_window),
      .cross_low       (cross_low),
      .cross_high      (cross_high),
      .ghost_enable    (ghost_enable),
      .cancel          (cancel[4*s+:4])
    );
  end

  // sort and output
  tsm_sort #(
    .WINNERS(WINNERS)
  ) u_sort (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .load            (sort_load),
    .flush           (resync),
    .segments        (segments),
    .cancel          (cancel),
    .tag             (send_tag),
    .position_window (position_window),
    .angle_window    (angle_window),
    .neighbour_offset(neighbour_offset),
    .oot_enable      (oot_enable),
    .rank_table      (rank_table),
    .trk_data        (trk_data),
    .trk_valid       (trk_valid),
    .trk_sector      (trk_sector)
  );

  // readout pass-through
  tsm_readout_pipe u_readout (
    .clk      (ro_clk),
    .rst_n    (readout_reset_n),
    .in_data  (ro_in_data),
    .in_valid (ro_in_valid),
    .out_data (ro_out_data),
    .out_valid(ro_out_valid)
  );

  // scan chains are stitched by the flow
  assign unused_scan_in = scan_in;
  assign scan_out = 9'd0;

endmodule
