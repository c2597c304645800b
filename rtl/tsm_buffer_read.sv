module tsm_buffer_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  read_address,
  input  logic        read_start,
  input  logic        read_second,
  input  logic        slot0_load,
  input  logic        slot1_load,
  input  logic        read_empty,
  output logic        read_enable,
  output logic [8:0]  sram_address,
  input  logic [31:0] read_data,
  output logic [53:0] segments
);

  logic [7:0]  read_crossing;
  logic        read_slot;
  logic        slot0_clk;
  logic        slot1_clk;
  logic [26:0] slot0_word;
  logic [26:0] slot1_word;
  logic [4:0]  unused_read_data;

  // port B address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_slot <= 1'b0;
      read_crossing <= 8'd0;
    end else begin
      read_enable <= read_start || read_second;
      read_slot <= read_second;
      if (read_start) begin
        read_crossing <= read_address;
      end
    end
  end

  assign sram_address = {read_crossing, read_slot};

  // read data at the macro
  // the macro output has little more than a wire's delay left before this
  // edge, so no logic may sit in front of these registers.
  tsm_clock_gate u_slot0_gate (
    .clk        (clk),
    .enable     (slot0_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (slot0_clk)
  );

  tsm_clock_gate u_slot1_gate (
    .clk        (clk),
    .enable     (slot1_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (slot1_clk)
  );

  always_ff @(posedge slot0_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_word <= '0;
    end else begin
      slot0_word <= read_data[26:0];
    end
  end

  always_ff @(posedge slot1_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1_word <= '0;
    end else begin
      slot1_word <= read_data[26:0];
    end
  end

  assign unused_read_data = read_data[31:27];

  // segment bus
  assign segments[26] = slot0_word[26] && !read_empty;
  assign segments[25:0] = slot0_word[25:0];
  assign segments[53] = slot1_word[26] && slot0_word[26] && !read_empty;
  assign segments[52:27] = slot1_word[25:0];

endmodule
