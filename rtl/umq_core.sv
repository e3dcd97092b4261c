// Core engine on core_clk: issue, index, stash, log, scan and result queue.
module umq_core
  import umq_pkg::*;
#(
  parameter int STASH_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // header and probe ingress
  input  logic                          hdr_valid,
  output logic                          hdr_ready,
  input  logic [HEADER_BITS-1:0]        hdr_data,
  input  logic                          probe_valid,
  output logic                          probe_ready,
  input  logic [PROBE_BITS-1:0]         probe_data,

  // results
  output logic                          result_valid,
  input  logic                          result_ready,
  output logic [RESULT_BITS-1:0]        result_data,

  // seed update from the register crossing
  input  logic                          apply_start,
  input  logic [31:0]                   apply_seed0,
  input  logic [31:0]                   apply_seed1,
  output logic                          apply_done,
  output logic                          apply_taken,

  // status for the register crossing
  output logic [9:0]                    status_occupancy,
  output logic                          status_span_full,
  output logic [4:0]                    status_stash,
  output logic                          status_overflow,

  // log records, two 256x128
  output logic [1:0]                    log_ce,
  output logic [1:0]                    log_we,
  output logic [1:0][7:0]               log_addr,
  output logic [1:0][127:0]             log_wdata,
  input  logic [1:0][127:0]             log_rdata,

  // index keys, two 256x128
  output logic [1:0]                    key_ce,
  output logic [1:0]                    key_we,
  output logic [1:0][7:0]               key_addr,
  output logic [1:0][127:0]             key_wdata,
  input  logic [1:0][127:0]             key_rdata,

  // chain words, two 256x64
  output logic [1:0]                    chain_ce,
  output logic [1:0]                    chain_we,
  output logic [1:0][7:0]               chain_addr,
  output logic [1:0][63:0]              chain_wdata,
  input  logic [1:0][63:0]              chain_rdata,

  // links, two 256x32
  output logic [1:0]                    link_ce,
  output logic [1:0]                    link_we,
  output logic [1:0][7:0]               link_addr,
  output logic [1:0][31:0]              link_wdata,
  input  logic [1:0][31:0]              link_rdata,

  // summary, two 64x256
  output logic [1:0]                    sum_ce,
  output logic [1:0]                    sum_we,
  output logic [1:0][5:0]               sum_addr,
  output logic [1:0][255:0]             sum_wdata,
  input  logic [1:0][255:0]             sum_rdata
);

endmodule
