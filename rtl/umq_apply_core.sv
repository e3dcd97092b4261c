// Core half of the APPLY crossing, on core_clk.
// A new synchronized request loads both seeds from the fabric request registers,
// which are stable while the request is high, and sends a one-cycle apply_start
// to the core. When the core answers with apply_done, we hold apply_taken and raise
// the acknowledge until the request falls.
module umq_apply_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fab_rst_n,

  input  logic        apply_req,
  output logic        apply_ack,
  input  logic [31:0] seed0,
  input  logic [31:0] seed1,
  output logic        taken_held,

  output logic        apply_start,
  output logic [31:0] apply_seed0,
  output logic [31:0] apply_seed1,
  input  logic        apply_done,
  input  logic        apply_taken
);

  logic req_sync;
  logic fabric_in_reset;
  logic waiting;
  logic begin_apply;

  umq_sync u_req_sync (
    .clk      (clk),
    .data_in  (apply_req),
    .data_out (req_sync)
  );

  // Fabric reset view
  // We register the synchronizer output once more, because it falls
  // asynchronously to core_clk and the start and the acknowledge must see it
  // at the same edge.
  always_ff @(posedge clk) begin
    fabric_in_reset <= !fab_rst_n;
  end

  assign begin_apply = req_sync && !waiting && !apply_ack && !fabric_in_reset;

  // Handshake state
  // An APPLY that the core is already deciding runs to its apply_done even
  // through a fabric reset, so that a new one cannot start on top of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      apply_start <= 1'b0;
      apply_ack <= 1'b0;
    end else begin
      apply_start <= begin_apply;

      if (begin_apply) begin
        waiting <= 1'b1;
      end else if (apply_done) begin
        waiting <= 1'b0;
      end

      if (fabric_in_reset) begin
        apply_ack <= 1'b0;
      end else if (waiting && apply_done && req_sync) begin
        apply_ack <= 1'b1;
      end else if (!req_sync) begin
        apply_ack <= 1'b0;
      end
    end
  end

  // Seeds and outcome
  always_ff @(posedge clk) begin
    if (begin_apply) begin
      apply_seed0 <= seed0;
      apply_seed1 <= seed1;
    end
    if (waiting && apply_done) begin
      taken_held <= apply_taken;
    end
  end

endmodule
