// Four-state check that no control output of umq_filter is unknown once reset has acted.
`ifndef UMQ_TOP
`define UMQ_TOP umq_filter
`endif

module reset_x_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import umq_pkg::*;

  localparam int FAB_HALF_PS = 1000;
  localparam int RESET_PS = 16000;
  localparam int RUN_CORE_CYCLES = 400;
  localparam int READ_SPACING = 16;

  logic                   core_clk = 1'b0;
  logic                   core_rst_n;
  logic                   hdr_valid;
  logic                   hdr_ready;
  logic [HEADER_BITS-1:0] hdr_data;
  logic                   probe_valid;
  logic                   probe_ready;
  logic [PROBE_BITS-1:0]  probe_data;
  logic                   result_valid;
  logic                   result_ready;
  logic [RESULT_BITS-1:0] result_data;
  logic                   fab_clk = 1'b1;
  logic                   fab_rst_n;
  logic                   hsel;
  logic [11:0]            haddr;
  logic [1:0]             htrans;
  logic                   hwrite;
  logic [2:0]             hsize;
  logic [31:0]            hwdata;
  logic                   hready;
  logic [31:0]            hrdata;
  logic                   hreadyout;
  logic                   hresp;
  logic                   scan_en;
  logic [7:0]             scan_in;
  logic [7:0]             scan_out;

  logic checking = 1'b0;
  logic status_data_phase = 1'b0;
  int failures = 0;
  int samples = 0;
  int status_reads = 0;

  `UMQ_TOP dut (.*);

  // Clocks
  // core_clk alternates 471 and 472 ps phases to keep its 943 ps period exact.
  // fab_clk starts high, so that its rising edges fall on multiples of 2 ns.
  always begin
    #471 core_clk = 1'b1;
    #472 core_clk = 1'b0;
  end

  always #(FAB_HALF_PS) fab_clk = !fab_clk;

  // The slave is alone on the bus and drives its own ready
  assign hready = hreadyout;

  // Control outputs
  task automatic check_controls(string clock);
    samples++;
    if ($isunknown({hdr_ready, probe_ready, result_valid}) || $isunknown({hreadyout, hresp})) begin
      failures++;
      $error("unknown control output at %0t ps (%s): hdr_ready %b probe_ready %b result_valid %b hreadyout %b hresp %b",
             $time, clock, hdr_ready, probe_ready, result_valid, hreadyout, hresp);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_controls("core_clk");
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      check_controls("fab_clk");
      if (status_data_phase) begin
        status_reads++;
        if ($isunknown(hrdata) || hresp !== 1'b0) begin
          failures++;
          $error("STATUS read at %0t ps returned %h with hresp %b", $time, hrdata, hresp);
        end
      end
    end
  end

  // STATUS read, one address phase
  task automatic read_status();
    @(posedge fab_clk);
    #100;
    hsel = 1'b1;
    haddr = ADDR_STATUS;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge fab_clk);
    #100;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 'x;
    hsize = 'x;
    status_data_phase = 1'b1;
    @(posedge fab_clk);
    #100;
    status_data_phase = 1'b0;
  endtask

  initial begin
    // Both resets asserted from power-up with every flop and memory unknown.
    // Data inputs stay unknown for the whole run.
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    hdr_valid = 1'b0;
    probe_valid = 1'b0;
    result_ready = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    scan_en = 1'b0;

    // Both resets have acted once each clock has had an edge
    fork
      begin
        @(posedge fab_clk);
        @(posedge core_clk);
        #100;
        checking = 1'b1;
      end
    join_none

    // Release 100 ps after the eighth fab_clk edge, at the minimum length
    #(RESET_PS + 100);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    // Idle run with a STATUS read every few fabric cycles
    fork
      begin
        repeat (RUN_CORE_CYCLES) @(posedge core_clk);
      end
      begin
        forever begin
          read_status();
          repeat (READ_SPACING) @(posedge fab_clk);
        end
      end
    join_any
    disable fork;

    if (samples == 0 || status_reads == 0) begin
      failures++;
      $error("nothing was checked: %0d samples, %0d STATUS reads", samples, status_reads);
    end

    $display("%0d samples, %0d STATUS reads, %0d failures", samples, status_reads, failures);
    if (failures == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL");
    end
    $finish;
  end

endmodule
