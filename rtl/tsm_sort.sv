module tsm_sort #(
  parameter int WINNERS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load,
  input  logic flush,
  input  logic [16*27-1:0] segments,
  input  logic [15:0] cancel,
  input  logic [3:0] tag,
  input  logic [11:0] position_window,
  input  logic [8:0] angle_window,
  input  logic [11:0] neighbour_offset,
  input  logic oot_enable,
  input  logic [63:0] rank_table,
  output logic [255:0] trk_data,
  output logic [7:0] trk_valid,
  output logic [7:0] trk_sector
);

  if (WINNERS < 2 || WINNERS > 6) begin : g_winners_range
    $error("WINNERS must lie between 2 and 6");
  end

  // bit pair(i, j), i < j, of the 120 key results is set when segment i ranks ahead of j
  function automatic int pair(input int i, input int j);
    return i * (31 - i) / 2 + j - i - 1;
  endfunction

  // the gates also open during reset, since a reset that
  // is low from power-up has no falling edge to clear them through a stopped clock
  logic in_reset;

  assign in_reset = ~rst_n;

  // stage enables
  logic compare_load;
  logic rank_load;
  logic output_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_load <= 1'b0;
      rank_load <= 1'b0;
      output_load <= 1'b0;
    end else begin
      compare_load <= load;
      rank_load <= compare_load;
      output_load <= rank_load;
    end
  end

  // input stage, keys in the common frame
  logic [15:0] live_next;
  logic [15:0][25:0] word_next;
  logic [15:0][3:0] key_rank_next;
  logic [7:0][12:0] neighbour_position_next;

  for (genvar i = 0; i < 16; i++) begin : g_input
    localparam int Station = (i / 2) % 4;
    localparam int Ghost = 4 * Station + 2 * (i / 8) + i % 2;

    assign live_next[i] = segments[27*i+26] & ~cancel[Ghost];
    assign word_next[i] = segments[27*i +: 26];
    assign key_rank_next[i] = rank_table[4*segments[27*i+21 +: 4] +: 4];
  end

  for (genvar n = 0; n < 8; n++) begin : g_neighbour
    assign neighbour_position_next[n] = {1'b0, segments[27*(n+8) +: 12]} + {1'b0, neighbour_offset};
  end

  logic input_clk;
  logic live_clk;

  tsm_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (load | in_reset),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  tsm_clock_gate u_live_gate (
    .clk        (clk),
    .enable     (load | flush | in_reset),
    .test_enable(scan_en),
    .gated_clk  (live_clk)
  );

  logic [15:0] live;
  logic [15:0][25:0] word;
  logic [15:0][3:0] key_rank;
  logic [7:0][12:0] neighbour_position;
  logic [3:0] tag_held;

  always_ff @(posedge live_clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= flush ? '0 : live_next;
    end
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      key_rank <= '0;
      neighbour_position <= '0;
      tag_held <= '0;
    end else begin
      word <= word_next;
      key_rank <= key_rank_next;
      neighbour_position <= neighbour_position_next;
      tag_held <= tag;
    end
  end

  logic [15:0][12:0] position;
  logic [15:0][8:0] angle;

  for (genvar i = 0; i < 16; i++) begin : g_position
    if (i < 8) begin : g_home
      assign position[i] = {1'b0, word[i][11:0]};
    end else begin : g_neighbour
      assign position[i] = neighbour_position[i-8];
    end
    assign angle[i] = word[i][20:12];
  end

  // pairwise keys, each pair compared once
  logic [119:0] ahead_next;

  for (genvar i = 0; i < 16; i++) begin : g_key_first
    for (genvar j = i + 1; j < 16; j++) begin : g_key_second
      assign ahead_next[pair(i, j)] = {key_rank[i], position[j]} >= {key_rank[j], position[i]};
    end
  end

  logic compare_clk;

  tsm_clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (compare_load | in_reset),
    .test_enable(scan_en),
    .gated_clk  (compare_clk)
  );

  logic [119:0] ahead;

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
    end else begin
      ahead <= ahead_next;
    end
  end

  // out-of-time drops against the winners
  logic [WINNERS-1:0] winner_valid;
  logic [2*WINNERS-1:0] winner_station;
  logic [WINNERS-1:0][13:0] winner_position_low;
  logic [WINNERS-1:0][13:0] winner_position_high;
  logic [WINNERS-1:0][10:0] winner_angle_low;
  logic [WINNERS-1:0][10:0] winner_angle_high;
  logic [15:0] drop;

  tsm_oot_compare #(
    .WINNERS(WINNERS)
  ) u_oot_compare (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load            (compare_load),
    .live            (live),
    .position        (position),
    .angle           (angle),
    .winner_valid    (winner_valid),
    .winner_station  (winner_station),
    .winner_position_low (winner_position_low),
    .winner_position_high(winner_position_high),
    .winner_angle_low    (winner_angle_low),
    .winner_angle_high   (winner_angle_high),
    .oot_enable      (oot_enable),
    .drop            (drop)
  );

  // ranks, the number of better survivors
  logic [15:0] survivor_next;
  logic [15:0][15:0] better;
  logic [15:0][3:0] rank_next;

  assign survivor_next = live & ~drop;

  for (genvar i = 0; i < 16; i++) begin : g_rank_segment
    for (genvar j = 0; j < 16; j++) begin : g_rank_other
      if (j < i) begin : g_before
        assign better[i][j] = survivor_next[j] & ahead[pair(j, i)];
      end else if (j > i) begin : g_after
        assign better[i][j] = survivor_next[j] & ~ahead[pair(i, j)];
      end else begin : g_self
        assign better[i][j] = 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_rank
    logic [3:0] count;

    always_comb begin
      count = '0;
      for (int j = 0; j < 16; j++) begin
        count = count + 4'(better[i][j]);
      end
    end

    assign rank_next[i] = count;
  end

  logic rank_clk;
  logic survivor_clk;

  tsm_clock_gate u_rank_gate (
    .clk        (clk),
    .enable     (rank_load | in_reset),
    .test_enable(scan_en),
    .gated_clk  (rank_clk)
  );

  tsm_clock_gate u_survivor_gate (
    .clk        (clk),
    .enable     (rank_load | flush | in_reset),
    .test_enable(scan_en),
    .gated_clk  (survivor_clk)
  );

  logic [15:0] survivor;
  logic [15:0][3:0] rank;

  always_ff @(posedge survivor_clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor <= '0;
    end else begin
      survivor <= flush ? '0 : survivor_next;
    end
  end

  always_ff @(posedge rank_clk or negedge rst_n) begin
    if (!rst_n) begin
      rank <= '0;
    end else begin
      rank <= rank_next;
    end
  end

  // one-hot select of each output word
  // the input registers hold a crossing until the next load, three cycles on, so the words
  // and the tag are taken from them here without a pipeline copy
  // a flush in the select cycle empties the words, so no valid word is loaded at its edge
  logic [7:0][15:0] pick;
  logic [7:0][25:0] selected_word;
  logic [7:0] selected_valid;
  logic [7:0] selected_sector;
  logic [7:0][1:0] selected_station;
  logic [WINNERS-1:0][13:0] selected_position_low;
  logic [WINNERS-1:0][13:0] selected_position_high;
  logic [WINNERS-1:0][10:0] selected_angle_low;
  logic [WINNERS-1:0][10:0] selected_angle_high;
  logic [7:0][31:0] selected_data;

  for (genvar j = 0; j < 8; j++) begin : g_select
    for (genvar i = 0; i < 16; i++) begin : g_pick
      assign pick[j][i] = survivor[i] & (rank[i] == 4'(j)) & ~flush;
    end

    logic [15:0] picked;
    logic [25:0] gathered;

    assign picked = pick[j];

    always_comb begin
      gathered = '0;
      for (int i = 0; i < 16; i++) begin
        gathered = gathered | (word[i] & {26{picked[i]}});
      end
    end

    assign selected_word[j] = gathered;

    // window bounds of a winner, formed as it loads to keep them out of the loop's compare stage
    // configuration registers change only at edges that end phase 0, and the compare follows this
    // load (at the end of phase 2) by one edge, so both see the same offset and windows
    if (j < WINNERS) begin : g_winner
      logic [13:0] own;
      logic [13:0] offset;
      logic [10:0] centre;

      assign own = {2'b00, gathered[11:0]};
      assign offset = (|pick[j][15:8]) ? {2'b00, neighbour_offset} : 14'd0;
      assign selected_position_low[j] = own + offset - {2'b00, position_window};
      assign selected_position_high[j] = own + offset + {2'b00, position_window};
      assign centre = {{2{gathered[20]}}, gathered[20:12]};
      assign selected_angle_low[j] = centre - {2'b00, angle_window};
      assign selected_angle_high[j] = centre + {2'b00, angle_window};
    end

    assign selected_valid[j] = |pick[j];
    assign selected_sector[j] = |pick[j][15:8];
    assign selected_station[j][1] = |(pick[j] & 16'hf0f0);
    assign selected_station[j][0] = |(pick[j] & 16'hcccc);
    assign selected_data[j] = {selected_word[j][25],
                               selected_valid[j] ? tag_held : 4'd0,
                               selected_station[j],
                               selected_word[j][24:0]};
  end

  // output and winners registers
  logic output_clk;
  logic winner_valid_clk;

  tsm_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load | in_reset),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  tsm_clock_gate u_winner_valid_gate (
    .clk        (clk),
    .enable     (output_load | flush | in_reset),
    .test_enable(scan_en),
    .gated_clk  (winner_valid_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_data <= '0;
      trk_sector <= '0;
    end else begin
      trk_data <= selected_data;
      trk_sector <= selected_sector;
    end
  end

  // valid for one cycle only, so this register runs on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid <= '0;
    end else begin
      trk_valid <= output_load ? selected_valid : 8'd0;
    end
  end

  always_ff @(posedge winner_valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_valid <= '0;
    end else begin
      winner_valid <= selected_valid[WINNERS-1:0];
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_station <= '0;
      winner_position_low <= '0;
      winner_position_high <= '0;
      winner_angle_low <= '0;
      winner_angle_high <= '0;
    end else begin
      winner_station <= selected_station[WINNERS-1:0];
      winner_position_low <= selected_position_low;
      winner_position_high <= selected_position_high;
      winner_angle_low <= selected_angle_low;
      winner_angle_high <= selected_angle_high;
    end
  end

endmodule
