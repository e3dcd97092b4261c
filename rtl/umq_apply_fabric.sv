// Fabric half of the APPLY crossing, on fab_clk.
// An APPLY write copies both seeds into the request registers, marks the APPLY
// pending and raises the request as soon as the acknowledge of the previous one
// has fallen. While the synchronized acknowledge is high, the core holds its
// outcome stable, and we take it and clear pending and the request at the same
// edge. A core reset abandons a pending APPLY and reports it as refused.
module umq_apply_fabric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,

  input  logic        apply_write,
  input  logic [31:0] seed0,
  input  logic [31:0] seed1,
  output logic        apply_pending,
  output logic        apply_refused,

  output logic        apply_req,
  output logic [31:0] req_seed0,
  output logic [31:0] req_seed1,
  input  logic        apply_ack,
  input  logic        apply_taken
);

  logic ack_sync;

  umq_sync u_ack_sync (
    .clk      (clk),
    .data_in  (apply_ack),
    .data_out (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
      apply_refused <= 1'b0;
      apply_req <= 1'b0;
    end else if (core_in_reset) begin
      apply_pending <= 1'b0;
      apply_req <= 1'b0;
      if (apply_pending || apply_write) begin
        apply_refused <= 1'b1;
      end
    end else if (apply_write) begin
      apply_pending <= 1'b1;
      apply_refused <= 1'b0;
      apply_req <= !ack_sync;
    end else if (apply_req && ack_sync) begin
      apply_pending <= 1'b0;
      apply_refused <= !apply_taken;
      apply_req <= 1'b0;
    end else if (apply_pending && !ack_sync) begin
      apply_req <= 1'b1;
    end
  end

  // Request seeds
  // These are kept apart from SEED0 and SEED1 and have no reset, because a
  // fabric reset clears the seed registers while the core may still be taking
  // the seeds of the request that the reset abandons.
  always_ff @(posedge clk) begin
    if (apply_write) begin
      req_seed0 <= seed0;
      req_seed1 <= seed1;
    end
  end

endmodule
