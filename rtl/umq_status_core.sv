// Core half of the STATUS crossing, on core_clk.
// A new synchronized request loads the core's status fields into a snapshot
// register and raises the acknowledge, which falls again after the request.
// The snapshot changes only while the acknowledge is low.
module umq_status_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fab_rst_n,

  input  logic [9:0]  occupancy,
  input  logic        span_full,
  input  logic [4:0]  stash,
  input  logic        overflow,

  input  logic        status_req,
  output logic        status_ack,
  output logic [16:0] snapshot
);

  logic req_sync;
  logic take;

  umq_sync u_req_sync (
    .clk      (clk),
    .data_in  (status_req),
    .data_out (req_sync)
  );

  assign take = req_sync && !status_ack;

  always_ff @(posedge clk) begin
    if (!rst_n || !fab_rst_n) begin
      status_ack <= 1'b0;
    end else if (take) begin
      status_ack <= 1'b1;
    end else if (!req_sync) begin
      status_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      snapshot <= {overflow, stash, span_full, occupancy};
    end
  end

endmodule
