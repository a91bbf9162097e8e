// Pass-through bus, two pt_clk stages
module cid_passthrough (
  input  logic         clk,
  input  logic [143:0] pt_in,
  output logic [143:0] pt_out
);

  logic [143:0] stage1;
  logic [143:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= pt_in;
    stage2 <= stage1;
  end

  assign pt_out = stage2;

endmodule
