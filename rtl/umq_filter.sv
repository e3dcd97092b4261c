module umq_filter
  import umq_pkg::*;
#(
  parameter int STASH_DEPTH = 16
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    hdr_valid,
  output logic                    hdr_ready,
  input  logic [HEADER_BITS-1:0]  hdr_data,
  input  logic                    probe_valid,
  output logic                    probe_ready,
  input  logic [PROBE_BITS-1:0]   probe_data,
  output logic                    result_valid,
  input  logic                    result_ready,
  output logic [RESULT_BITS-1:0]  result_data,

  input  logic                    fab_clk,
  input  logic                    fab_rst_n,
  input  logic                    hsel,
  input  logic [11:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic [31:0]             hrdata,
  output logic                    hreadyout,
  output logic                    hresp,

  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

endmodule
