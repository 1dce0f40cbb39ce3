// Root-level clock gates, one per gated unit, each enabled from a flop beside it
module clock_control
  import attitude_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       acc_request,
  input  logic             disc_request,
  input  logic             pred_request,
  input  logic [LANES-1:0] lane_request,
  input  logic             vector_request,
  input  logic             nco_request,
  input  logic             state_request,
  input  logic             mbist_request,
  input  logic             input_request,
  input  logic             map_request,
  input  logic             resid_request,

  output logic [3:0]       acc_clk,
  output logic             disc_clk,
  output logic             pred_clk,
  output logic [LANES-1:0] lane_clk,
  output logic             vector_clk,
  output logic             nco_clk,
  output logic             state_clk,
  output logic             mbist_clk,
  output logic             input_clk,
  output logic             map_clk,
  output logic             resid_clk
);

  localparam int GATES = 13 + LANES;

  logic [GATES-1:0] request;
  logic [GATES-1:0] enable_q;
  logic [GATES-1:0] gated;

  assign request = {resid_request, map_request, input_request, mbist_request, state_request, nco_request, vector_request, lane_request, pred_request, disc_request, acc_request};

  // The enable flops sit beside the gates on the ungated branch, because a root gate's enable
  // is checked far ahead of a leaf flop's launch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else begin
      enable_q <= request;
    end
  end

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (enable_q[g]),
      .scan_en   (scan_en),
      .gated_clk (gated[g])
    );
  end

  assign acc_clk = gated[3:0];
  assign disc_clk = gated[4];
  assign pred_clk = gated[5];
  assign lane_clk = gated[6 +: LANES];
  assign vector_clk = gated[6 + LANES];
  assign nco_clk = gated[7 + LANES];
  assign state_clk = gated[8 + LANES];
  assign mbist_clk = gated[9 + LANES];
  assign input_clk = gated[10 + LANES];
  assign map_clk = gated[11 + LANES];
  assign resid_clk = gated[12 + LANES];

endmodule
