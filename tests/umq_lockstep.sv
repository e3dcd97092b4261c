// Lockstep of umq_filter and umq_filter_single_log on the same inputs
module umq_lockstep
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
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int WIDEST = RESULT_BITS;

  // derivative outputs
  logic                   single_hdr_ready;
  logic                   single_probe_ready;
  logic                   single_result_valid;
  logic [RESULT_BITS-1:0] single_result_data;
  logic [31:0]            single_hrdata;
  logic                   single_hreadyout;
  logic                   single_hresp;
  logic [7:0]             single_scan_out;

  umq_filter #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_base (
    .core_clk,
    .core_rst_n,
    .hdr_valid,
    .hdr_ready,
    .hdr_data,
    .probe_valid,
    .probe_ready,
    .probe_data,
    .result_valid,
    .result_ready,
    .result_data,
    .fab_clk,
    .fab_rst_n,
    .hsel,
    .haddr,
    .htrans,
    .hwrite,
    .hsize,
    .hwdata,
    .hready,
    .hrdata,
    .hreadyout,
    .hresp,
    .scan_en,
    .scan_in,
    .scan_out
  );

  umq_filter_single_log #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_single (
    .core_clk,
    .core_rst_n,
    .hdr_valid,
    .hdr_ready    (single_hdr_ready),
    .hdr_data,
    .probe_valid,
    .probe_ready  (single_probe_ready),
    .probe_data,
    .result_valid (single_result_valid),
    .result_ready,
    .result_data  (single_result_data),
    .fab_clk,
    .fab_rst_n,
    .hsel,
    .haddr,
    .htrans,
    .hwrite,
    .hsize,
    .hwdata,
    .hready,
    .hrdata       (single_hrdata),
    .hreadyout    (single_hreadyout),
    .hresp        (single_hresp),
    .scan_en,
    .scan_in,
    .scan_out     (single_scan_out)
  );

  // The base drives the ports, so the testbench judges it as usual, and each output
  // of the derivative is compared with the base's.
  logic [PORTS-1:0][WIDEST-1:0] base_value;
  logic [PORTS-1:0][WIDEST-1:0] single_value;
  string port_name [PORTS] = '{"hdr_ready", "probe_ready", "result_valid", "result_data", "hrdata",
                               "hreadyout", "hresp", "scan_out"};
  int port_width [PORTS] = '{1, 1, 1, RESULT_BITS, 32, 1, 1, 8};

  always_comb begin
    base_value = '0;
    single_value = '0;
    base_value[0][0] = hdr_ready;
    single_value[0][0] = single_hdr_ready;
    base_value[1][0] = probe_ready;
    single_value[1][0] = single_probe_ready;
    base_value[2][0] = result_valid;
    single_value[2][0] = single_result_valid;
    base_value[3][RESULT_BITS-1:0] = result_data;
    single_value[3][RESULT_BITS-1:0] = single_result_data;
    base_value[4][31:0] = hrdata;
    single_value[4][31:0] = single_hrdata;
    base_value[5][0] = hreadyout;
    single_value[5][0] = single_hreadyout;
    base_value[6][0] = hresp;
    single_value[6][0] = single_hresp;
    base_value[7][7:0] = scan_out;
    single_value[7][7:0] = single_scan_out;
  end

  // comparison
  longint core_edges = 0;
  longint comparisons = 0;
  longint differing = 0;
  int differing_ports [PORTS];
  bit reported = 1'b0;

  function automatic string show(logic [WIDEST-1:0] value, int width);
    string text;
    text = "";
    for (int digit = (width + 3) / 4 - 1; digit >= 0; digit--)
      text = {text, $sformatf("%h", value[4 * digit +: 4])};
    return text;
  endfunction

  function automatic void compare(string moment);
    bit differs;
    comparisons++;
    differs = 1'b0;
    for (int port = 0; port < PORTS; port++)
      if (base_value[port] !== single_value[port]) begin
        differs = 1'b1;
        differing_ports[port]++;
        if (!reported) begin
          reported = 1'b1;
          $error("lockstep: %s differs at %0.3f ns (%s, core cycle %0d): umq_filter %0d'h%s, umq_filter_single_log %0d'h%s",
                 port_name[port], $realtime, moment, core_edges, port_width[port],
                 show(base_value[port], port_width[port]), port_width[port],
                 show(single_value[port], port_width[port]));
          $display("lockstep: inputs core_rst_n %b hdr_valid %b probe_valid %b result_ready %b fab_rst_n %b hsel %b htrans %b",
                   core_rst_n, hdr_valid, probe_valid, result_ready, fab_rst_n, hsel, htrans);
        end
      end
    if (differs)
      differing++;
  endfunction

  // Each comparison waits 1 ps behind its event, because at the event itself one top
  // may already have taken an input change that the other has not.
  always @(posedge core_clk) begin
    core_edges++;
    #1ps compare("after a rising core_clk edge");
  end

  always @(negedge core_clk)
    #1ps compare("after a falling core_clk edge");

  always @(posedge fab_clk or negedge fab_clk)
    #1ps compare("after a fab_clk edge");

  always @(base_value or single_value)
    #1ps compare("after an output change");

  final begin
    string ports;
    ports = "";
    foreach (differing_ports[port])
      if (differing_ports[port] > 0)
        ports = {ports, $sformatf(" %s %0d", port_name[port], differing_ports[port])};
    if (differing == 0 && comparisons > 0)
      $display("LOCKSTEP PASS, %0d comparisons over %0d core cycles, none differ", comparisons, core_edges);
    else
      $display("LOCKSTEP FAIL, %0d of %0d comparisons over %0d core cycles differ:%s", differing, comparisons,
               core_edges, ports);
  end

endmodule
