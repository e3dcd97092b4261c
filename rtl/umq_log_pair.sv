// Adapter between the core's two log ports and the one 256x256 log macro of the
// derivative umq_filter_single_log.
// Port 0 carries the even slots and port 1 the odd slots, each at row s[8:1], as in
// the base's two macros. A row holds the even record in bits 127:0 and the odd one in
// bits 255:128. The macro has no write mask, so the even record is held in the pair
// register and the row is written whole with the odd record that follows it in slot
// order. A read of the even slot that the register holds is served from it. The
// adapter is steered by the ports' ce and we alone: the core never presents two log
// accesses in one cycle, which the assertion below checks.
module umq_log_pair #(
  // Copies of the bypass hit, each driving 128 / SELECT_COPIES selects.
  parameter int SELECT_COPIES = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  // the core's log ports
  input  logic [1:0]         log_ce,
  input  logic [1:0]         log_we,
  input  logic [1:0][7:0]    log_addr,
  input  logic [1:0][127:0]  log_wdata,
  output logic [1:0][127:0]  log_rdata,

  // the macro
  output logic               ram_ce,
  output logic               ram_we,
  output logic [7:0]         ram_addr,
  output logic [255:0]       ram_wdata,
  input  logic [255:0]       ram_rdata
);

  localparam int SELECT_WIDTH = 128 / SELECT_COPIES;

  logic                     even_write;
  logic                     even_read;
  logic                     odd_write;
  logic                     pair_valid;
  logic [7:0]               pair_row;
  logic [127:0]             pair_record;
  logic                     pair_hit;
  logic [SELECT_COPIES-1:0] bypass;

  assign even_write = log_ce[0] && log_we[0];
  assign even_read = log_ce[0] && !log_we[0];
  assign odd_write = log_ce[1] && log_we[1];

  // macro port
  // An even write goes to the pair register alone. An odd write writes the row with
  // the held even record, and reads of either port read the row.
  assign ram_ce = even_read || log_ce[1];
  assign ram_we = odd_write;
  assign ram_addr = log_ce[1] ? log_addr[1] : log_addr[0];
  assign ram_wdata = {log_wdata[1], pair_record};

  // pair register
  // A core reset empties it with the log. The record and its row stay after the row
  // is written, so that a repeated odd write rewrites the same row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (even_write) begin
      pair_valid <= 1'b1;
    end else if (odd_write) begin
      pair_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (even_write) begin
      pair_row <= log_addr[0];
      pair_record <= log_wdata[0];
    end
  end

  // bypass
  // The hit is registered at the read's edge, in copies that share the 128 selects,
  // so the select settles long before the macro's read data.
  assign pair_hit = pair_valid && pair_row == log_addr[0];

  always_ff @(posedge clk) begin
    if (even_read) begin
      bypass <= {SELECT_COPIES{pair_hit}};
    end
  end

  // The upper half goes straight to port 1, the lower half to port 0 through the one
  // bypass select, so the core's own select by slot bit 0 stays the half select.
  always_comb begin
    for (int b = 0; b < 128; b++) begin
      log_rdata[0][b] = bypass[b / SELECT_WIDTH] ? pair_record[b] : ram_rdata[b];
    end
  end
  assign log_rdata[1] = ram_rdata[255:128];

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(log_ce[0] && log_ce[1]));
      assert (!(odd_write && pair_row != log_addr[1]));
    end
  end

endmodule
