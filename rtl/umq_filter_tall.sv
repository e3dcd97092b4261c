// Top level of the derivative in a tall outline: the base's umq_filter, unchanged,
// under a top of the derivative's own name, so that its views can sit in one chip
// library beside the base's. Every instance sits one level down, under u_filter.
module umq_filter_tall
  import umq_pkg::*;
#(
  parameter int STASH_DEPTH = STASH_DEPTH_DEFAULT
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

  umq_filter #(
    .STASH_DEPTH(STASH_DEPTH)
  ) u_filter (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .hdr_data     (hdr_data),
    .probe_valid  (probe_valid),
    .probe_ready  (probe_ready),
    .probe_data   (probe_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
