module tsm_link_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] link_word,
  input  logic        link_valid,
  input  logic [7:0]  buffer_count,
  input  logic [11:0] bunch,
  input  logic        resync,
  input  logic        word_strobe,
  input  logic        close_strobe,
  input  logic        capture_phase,
  output logic [31:0] captured_word,
  output logic        captured_valid,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data
);

  logic [3:0]  tag_distance;
  logic        within_orbit;
  logic        across_orbit;
  logic        in_reach;
  logic [3:0]  lateness;
  logic [3:0]  quality;
  logic        accept;
  logic [3:0]  fill_index;
  logic [1:0]  fill_table [16];
  logic [1:0]  free_slot;
  logic        slot_free;
  logic [3:0]  close_index;
  logic [1:0]  close_slot;
  logic        write_valid;
  logic [25:0] write_word;
  logic        capture_clk;
  logic        capture_loaded;
  logic        word_clk;

  // capture
  // the word register loads only what can be accepted, a valid word in a word phase (or any phase for
  // the link that carries the configuration packet), so its fanout stays still otherwise
  tsm_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     ((link_valid && capture_phase) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
      capture_loaded <= 1'b0;
    end else begin
      captured_valid <= link_valid;
      capture_loaded <= link_valid && capture_phase;
    end
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_word <= '0;
    end else begin
      captured_word <= link_word;
    end
  end

  // lateness
  // tags run 10, 11, 0, 1 across the orbit end, so a distance that does not
  // fit in this orbit names a crossing of the previous one, 4 closer.
  assign tag_distance = bunch[3:0] - captured_word[30:27];
  assign within_orbit = {8'd0, tag_distance} <= bunch;
  assign across_orbit = {8'd0, tag_distance} > bunch + 12'd4;
  assign in_reach = within_orbit ? (tag_distance <= 4'd11) : across_orbit;
  assign lateness = across_orbit ? tag_distance - 4'd4 : tag_distance;

  // accept
  assign quality = captured_word[24:21];
  assign accept = word_strobe && captured_valid && in_reach && !captured_word[31];

  // fill lookup
  assign fill_index = buffer_count[3:0] - lateness;
  assign free_slot = resync ? 2'd0 : fill_table[fill_index];
  assign slot_free = !free_slot[1];

  // close runs in phase 0 of the next crossing, 13 back from its count
  assign close_index = buffer_count[3:0] - 4'd13;
  assign close_slot = fill_table[close_index];

  // fill table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        fill_table[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (resync) begin
          fill_table[i] <= 2'd0;
        end else if (close_strobe && (close_index == 4'(i))) begin
          fill_table[i] <= 2'd0;
        end
        if (accept && slot_free && (fill_index == 4'(i))) begin
          fill_table[i] <= free_slot + 2'd1;
        end
      end
    end
  end

  // port A write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= 9'd0;
    end else begin
      write_enable <= (accept && slot_free) || (close_strobe && !close_slot[1]);
      if (close_strobe) begin
        write_address <= {buffer_count - 8'd13, close_slot[0]};
      end else begin
        write_address <= {buffer_count - {4'd0, lateness}, free_slot[0]};
      end
    end
  end

  // a close clears only the valid bit, so the stored fields follow the captured word and load
  // only in the cycle after a capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= !close_strobe;
    end
  end

  tsm_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (capture_loaded || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
    end else begin
      write_word <= {captured_word[31], quality, captured_word[20:0]};
    end
  end

  assign write_data = {5'd0, write_valid, write_word};

endmodule
