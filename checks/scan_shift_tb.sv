// Shift test of every scan chain of a umq_filter netlist, in four states from an unknown start.
`ifndef UMQ_TOP
`define UMQ_TOP umq_filter
`endif

module scan_shift_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int HALF_PERIOD_PS = 5000;
  localparam int COMPARED_BITS = 256;
  localparam int MAX_LENGTH = 100000;
  localparam int REPORTED_ERRORS = 5;

  logic       core_clk = 1'b0;
  logic       fab_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  int   length [CHAINS];
  bit   invert [CHAINS];
  bit   sent [CHAINS][$];
  int   compared [CHAINS];
  int   errors [CHAINS];
  int   unknown [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int   failures = 0;
  int   cycles = 0;

  // Shift mode, resets released, every data input at 0
  `UMQ_TOP dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .hdr_valid    (1'b0),
    .hdr_ready    (),
    .hdr_data     ('0),
    .probe_valid  (1'b0),
    .probe_ready  (),
    .probe_data   ('0),
    .result_valid (),
    .result_ready (1'b0),
    .result_data  (),
    .fab_clk      (fab_clk),
    .fab_rst_n    (1'b1),
    .hsel         (1'b0),
    .haddr        ('0),
    .htrans       ('0),
    .hwrite       (1'b0),
    .hsize        ('0),
    .hwdata       ('0),
    .hready       (1'b1),
    .hrdata       (),
    .hreadyout    (),
    .hresp        (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks, both at 100 MHz
  always #(HALF_PERIOD_PS) core_clk = !core_clk;
  always #(HALF_PERIOD_PS) fab_clk = !fab_clk;

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    // Chain lengths and inversions from the netlist trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain])) begin
        $error("no length or inversion given for chain %0d", chain);
        failures++;
      end else if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("chain %0d has an impossible length of %0d", chain, length[chain]);
        failures++;
      end
      cycles = (length[chain] + COMPARED_BITS > cycles) ? length[chain] + COMPARED_BITS : cycles;
      lfsr[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    end
    if (failures > 0) begin
      $display("SCAN-SHIFT FAIL");
      $finish;
    end

    // Shift: the bit sent before rising edge n reaches scan_out after edge n + length - 1
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (unknown[chain] + errors[chain] <= REPORTED_ERRORS) begin
              $error("chain %0d: scan_out is %b after %0d shifts", chain, scan_out[chain], cycle);
            end
          end else if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (unknown[chain] + errors[chain] <= REPORTED_ERRORS) begin
              $error("chain %0d: scan_out is %b after %0d shifts, %b expected",
                     chain, scan_out[chain], cycle, expected);
            end
          end
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Summary by chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong, %0d unknown",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting",
               compared[chain], errors[chain], unknown[chain]);
      if (compared[chain] < COMPARED_BITS || errors[chain] > 0 || unknown[chain] > 0) begin
        failures++;
      end
    end
    $display("%0d chains of %0d flops, %0d bits compared, %0d failing",
             CHAINS, length.sum(), compared.sum(), failures);
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL");
    end
    $finish;
  end

endmodule
