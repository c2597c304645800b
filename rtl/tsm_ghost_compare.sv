module tsm_ghost_compare (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load,
  // the late flags travel on the bus but take no part in a ghost compare
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4*27-1:0] segments,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [11:0] position_window,
  input  logic [8:0] angle_window,
  input  logic [13:0] cross_low,
  input  logic [13:0] cross_high,
  input  logic ghost_enable,
  output logic [3:0] cancel
);

  // a negative difference is inverted, not negated, so its magnitude is one short and
  // must stay strictly below the window; the sign bit below the compare does that
  function automatic logic position_in_window(
    input logic [12:0] first,
    input logic [12:0] second,
    input logic [11:0] window
  );
    logic [13:0] difference;
    logic [12:0] magnitude;
    difference = {1'b0, first} - {1'b0, second};
    magnitude = difference[12:0] ^ {13{difference[13]}};
    return {magnitude, difference[13]} <= {1'b0, window, 1'b0};
  endfunction

  function automatic logic angle_in_window(
    input logic [8:0] first,
    input logic [8:0] second,
    input logic [8:0] window
  );
    logic [9:0] difference;
    logic [8:0] magnitude;
    difference = {first[8], first} - {second[8], second};
    magnitude = difference[8:0] ^ {9{difference[9]}};
    return {magnitude, difference[9]} <= {window, 1'b0};
  endfunction

  // a home segment and a neighbour one are in window when their own positions differ
  // by the neighbour offset within the window, so no common position is formed here
  function automatic logic cross_in_window(
    input logic [11:0] home,
    input logic [11:0] neighbour,
    input logic [13:0] low,
    input logic [13:0] high
  );
    logic [13:0] difference;
    difference = {2'b00, home} - {2'b00, neighbour};
    return ($signed(difference) >= $signed(low)) && ($signed(difference) <= $signed(high));
  endfunction

  // segment fields, own frame
  logic [3:0] present;
  logic [3:0][3:0] quality;
  logic [3:0][8:0] angle;
  logic [3:0][11:0] position;

  for (genvar k = 0; k < 4; k++) begin : g_segment
    assign present[k] = segments[27*k+26];
    assign quality[k] = segments[27*k+21 +: 4];
    assign angle[k] = segments[27*k+12 +: 9];
    assign position[k] = segments[27*k +: 12];
  end

  // pair judgements
  // segments are numbered so that, at equal quality, the higher number loses
  logic [3:0][3:0] loses;

  for (genvar a = 0; a < 4; a++) begin : g_first
    for (genvar b = 0; b < 4; b++) begin : g_second
      if (a < b) begin : g_pair
        logic close;
        logic position_close;

        if (a < 2 && b >= 2) begin : g_cross
          assign position_close = cross_in_window(position[a], position[b], cross_low, cross_high);
        end else begin : g_same
          assign position_close = position_in_window({1'b0, position[a]}, {1'b0, position[b]}, position_window);
        end

        assign close = ghost_enable
                     & present[a]
                     & present[b]
                     & position_close
                     & angle_in_window(angle[a], angle[b], angle_window);
        assign loses[a][b] = close & (quality[a] < quality[b]);
        assign loses[b][a] = close & (quality[a] >= quality[b]);
      end else if (a == b) begin : g_self
        assign loses[a][b] = 1'b0;
      end
    end
  end

  logic [3:0] cancel_next;

  for (genvar k = 0; k < 4; k++) begin : g_cancel
    assign cancel_next[k] = |loses[k];
  end

  // cancel register
  // the gate also opens during reset, since a reset that is low from power-up
  // has no falling edge to clear the register through a stopped clock
  logic gated_clk;

  tsm_clock_gate u_gate (
    .clk        (clk),
    .enable     (load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel <= '0;
    end else begin
      cancel <= cancel_next;
    end
  end

endmodule
