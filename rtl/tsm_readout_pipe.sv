module tsm_readout_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] in_data,
  input  logic         in_valid,
  output logic [143:0] out_data,
  output logic         out_valid
);

  logic [143:0] stage1_data;
  logic         stage1_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_data <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      stage1_valid <= in_valid;
      stage1_data <= in_data;
      out_valid <= stage1_valid;
      out_data <= stage1_data;
    end
  end

endmodule
