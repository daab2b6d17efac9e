// ==============================================================================
// sre_reset.sv
// Reset pin register and replicated distribution
// ==============================================================================

module sre_reset #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             port_reset_ingress,
  output logic             reset_ingress,
  output logic             reset_correlator,
  output logic             reset_tracker,
  output logic             reset_obuf,
  output logic             reset_ramp,
  output logic [LANES-1:0] reset_lane,
  output logic             reset_gram,
  output logic             reset_ldl,
  output logic             reset_scorer,
  output logic             reset_egress,
  output logic             port_reset_egress
);

  // The replicas below carry equal values on purpose. Each one is placed
  // beside its own unit, so synthesis must keep them apart.

  logic             pin_reset;
  logic             early_ingress;
  logic             early_correlator;
  logic             early_tracker;
  logic             early_obuf;
  logic             early_ramp;
  logic [LANES-1:0] early_lane;
  logic             early_gram;
  logic             early_ldl;
  logic             early_scorer;
  logic             early_egress;

  // pin register
  always_ff @(posedge clk) begin
    pin_reset <= !rst_n;
  end

  // first replicated stage
  always_ff @(posedge clk) begin
    early_ingress    <= pin_reset;
    early_correlator <= pin_reset;
    early_tracker    <= pin_reset;
    early_obuf       <= pin_reset;
    early_ramp       <= pin_reset;
    early_lane       <= {LANES{pin_reset}};
    early_gram       <= pin_reset;
    early_ldl        <= pin_reset;
    early_scorer     <= pin_reset;
    early_egress     <= pin_reset;
  end

  // The port handshake registers take the first replicated stage, one edge
  // before the logic behind them, so that no beat moves at a port at the
  // edge where the internal reset acts.
  assign port_reset_ingress = early_ingress;
  assign port_reset_egress  = early_egress;

  // second replicated stage
  always_ff @(posedge clk) begin
    reset_ingress    <= early_ingress;
    reset_correlator <= early_correlator;
    reset_tracker    <= early_tracker;
    reset_obuf       <= early_obuf;
    reset_ramp       <= early_ramp;
    reset_lane       <= early_lane;
    reset_gram       <= early_gram;
    reset_ldl        <= early_ldl;
    reset_scorer     <= early_scorer;
    reset_egress     <= early_egress;
  end

endmodule
