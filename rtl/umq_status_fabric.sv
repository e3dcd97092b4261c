// Fabric half of the STATUS crossing, on fab_clk.
// The request is raised whenever the acknowledge is low, so the copy refreshes
// continuously. The core snapshot is stable while the synchronized acknowledge
// is high, and we take it then and drop the request. The copy reads zero while
// the core is in reset.
module umq_status_fabric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,

  output logic        status_req,
  input  logic        status_ack,
  input  logic [16:0] snapshot,
  output logic [16:0] core_status
);

  logic ack_sync;

  umq_sync u_ack_sync (
    .clk      (clk),
    .data_in  (status_ack),
    .data_out (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || core_in_reset) begin
      status_req <= 1'b0;
      core_status <= '0;
    end else if (status_req && ack_sync) begin
      status_req <= 1'b0;
      core_status <= snapshot;
    end else if (!ack_sync) begin
      status_req <= 1'b1;
    end
  end

endmodule
