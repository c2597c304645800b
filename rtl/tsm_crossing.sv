module tsm_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_sync,
  input  logic [7:0]  offset,
  input  logic        offset_change,
  output logic        synced_next,
  output logic [1:0]  phase_next,
  output logic [11:0] bunch_next,
  output logic [7:0]  buffer_next,
  output logic        count_step,
  output logic        resync,
  output logic        packet_strobe,
  output logic [7:0]  read_address,
  output logic        read_start,
  output logic        read_second,
  output logic        slot0_load,
  output logic        slot1_load,
  output logic        read_empty,
  output logic        ghost_load,
  output logic        sort_load,
  output logic [3:0]  send_tag
);

  logic        sync_captured;
  logic        synced;
  logic [1:0]  phase_count;
  logic [11:0] bunch_count;
  logic [7:0]  buffer_count;
  logic        orbit_start;
  logic [1:0]  phase;
  logic        read_wrap;
  logic [3:0]  read_tag_next;
  logic        read_clk;
  logic [7:0]  read_offset;
  logic [3:0]  read_tag;
  logic        send_clk;
  logic [7:0]  empty_count;
  logic        marked_empty;
  logic        reload_pending;
  logic        in_reset;
  logic        count_clk;

  // sync capture
  // keep stops synthesis from merging these counters with their copies in the link channels
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_captured <= 1'b0;
    end else begin
      sync_captured <= link_sync;
    end
  end

  // resynchronization
  // a captured link_sync is seen in phase 1 of bunch crossing 0, so this cycle
  // takes that phase and number at once, ahead of the counter update.
  assign orbit_start = (phase_count == 2'd1) && (bunch_count == 12'd0);
  assign resync = sync_captured && !(synced && orbit_start);
  assign phase = sync_captured ? 2'd1 : phase_count;

  // crossing counters
  // the next state also loads the copy of these counters in each link channel
  always_comb begin
    synced_next = synced;
    phase_next = phase_count + 2'd1;
    bunch_next = bunch_count;
    buffer_next = buffer_count;
    if (resync) begin
      synced_next = 1'b1;
      phase_next = 2'd2;
      bunch_next = 12'd0;
    end else if (phase_count == 2'd2) begin
      phase_next = 2'd0;
      bunch_next = (bunch_count == 12'd3563) ? 12'd0 : bunch_count + 12'd1;
      buffer_next = buffer_count + 8'd1;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      phase_count <= 2'd0;
    end else begin
      synced <= synced_next;
      phase_count <= phase_next;
    end
  end

  // the bunch-crossing and buffer counts move once per crossing, so their
  // clock and that of their copies runs only in the cycle that steps them
  assign count_step = resync || (phase_count == 2'd2);

  tsm_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (count_step || in_reset),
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

  // configuration strobe
  assign packet_strobe = (phase == 2'd0) && synced;

  // read side strobes
  assign read_start = (phase == 2'd0);
  assign read_second = (phase == 2'd1);
  assign slot0_load = (phase == 2'd2);
  assign slot1_load = (phase == 2'd0);
  assign ghost_load = (phase == 2'd1);
  assign sort_load = (phase == 2'd2);

  // read crossing and its tag
  // 3564 is 12 modulo 16, so the orbit wrap only adds 12 to the low bits.
  assign read_address = buffer_count - offset;
  assign read_wrap = bunch_count < {4'd0, offset};
  assign read_tag_next = bunch_count[3:0] - offset[3:0] + (read_wrap ? 4'd12 : 4'd0);

  // the gates also open during reset, so these registers take their reset
  // values even where the synchronized reset never falls.
  assign in_reset = !rst_n;

  tsm_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_start || in_reset),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_offset <= 8'd32;
      read_tag <= 4'd0;
    end else begin
      read_offset <= offset;
      read_tag <= read_tag_next;
    end
  end

  tsm_clock_gate u_send_gate (
    .clk        (clk),
    .enable     (slot0_load || in_reset),
    .test_enable(scan_en),
    .gated_clk  (send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_tag <= 4'd0;
    end else begin
      send_tag <= read_tag;
    end
  end

  // empty reads
  // an offset change is reported while the read in the same crossing still
  // uses the old offset, so the reload waits for the next read. A
  // resynchronization loads the count from the offset register, which the
  // reads after it use: read_offset may still hold the value from before a
  // packet decoded in the phase 0 just ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_pending <= 1'b0;
      empty_count <= 8'd0;
      marked_empty <= 1'b1;
    end else begin
      reload_pending <= offset_change || (reload_pending && !read_second);
      if (read_second) begin
        if (resync || reload_pending) begin
          empty_count <= (resync ? offset : read_offset) - 8'd1;
          marked_empty <= 1'b1;
        end else if (empty_count != 8'd0) begin
          empty_count <= empty_count - 8'd1;
          marked_empty <= 1'b1;
        end else begin
          marked_empty <= !synced;
        end
      end
    end
  end

  // the flush also empties the crossing still waiting for the sort unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_empty <= 1'b1;
    end else if (resync) begin
      read_empty <= 1'b1;
    end else if (slot0_load) begin
      read_empty <= marked_empty;
    end
  end

endmodule
