// AHB-Lite slave of umq_filter around fab_rst_n assertion and release
`timescale 1ns/1ps

module umq_fab_reset_tb;

  localparam bit [1:0] TRANS_IDLE = 2'b00;
  localparam bit [1:0] TRANS_NONSEQ = 2'b10;

  // register map and reset values
  localparam bit [11:0] SEED0_ADDRESS = 12'h000;
  localparam bit [11:0] SEED1_ADDRESS = 12'h004;
  localparam bit [11:0] CONTROL_ADDRESS = 12'h008;
  localparam bit [11:0] STATUS_ADDRESS = 12'h00C;
  localparam bit [11:0] ID_ADDRESS = 12'h010;
  localparam bit [31:0] SEED0_RESET = 32'h5A17_C3E1;
  localparam bit [31:0] SEED1_RESET = 32'h1F0D_8B72;
  localparam bit [31:0] ID_VALUE = 32'h0000_1801;

  localparam int FAB_RESET_CYCLES = 8;
  localparam int CORE_READY_CYCLES = 262;

  // Inputs change this long after a rising fab_clk edge and outputs are
  // checked this long before the next one, so the bench also runs on a
  // zero-delay netlist.
  localparam realtime DRIVE_DELAY = 0.25ns;
  localparam realtime SETTLE_DELAY = 1.5ns;

  real core_period_ns = 0.943;
  int core_period_ps = 943;
  int watchdog_us = 20;

  int transfers_checked = 0;
  int reset_cycles_checked = 0;
  int resets_applied = 0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  bit clocks_on = 1'b0;

  // core ports, idle
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [127:0] hdr_data = '0;
  logic probe_valid = 1'b0;
  logic probe_ready;
  logic [79:0] probe_data = '0;
  logic result_valid;
  logic result_ready = 1'b1;
  logic [159:0] result_data;

  // AHB-Lite, the filter alone on the bus
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  // scan off
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  assign hready = hreadyout;

  umq_filter dut (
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

  function automatic void fail(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
  endfunction

  // clock generators
  initial begin
    wait (clocks_on);
    forever begin
      #((core_period_ps - core_period_ps / 2) * 1ps);
      core_clk = 1'b1;
      #((core_period_ps / 2) * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #0.37ns;
    forever begin
      #1ns;
      fab_clk = 1'b1;
      #1ns;
      fab_clk = 1'b0;
    end
  end

  // Outputs under fabric reset
  // Every cycle that follows an edge with fab_rst_n low must show an idle,
  // OKAY slave, whatever the bus offers.
  always @(posedge fab_clk) begin : reset_monitor
    bit sampled_low;
    sampled_low = !fab_rst_n;
    #(DRIVE_DELAY + SETTLE_DELAY);
    if (sampled_low) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0)
        fail($sformatf("under fab_rst_n: hreadyout %b hresp %b hrdata %h, expected 1 0 00000000",
                       hreadyout, hresp, hrdata));
      reset_cycles_checked++;
    end
  end

  // Bus steps
  task automatic next_cycle();
    @(posedge fab_clk);
    #DRIVE_DELAY;
  endtask

  task automatic settle();
    #SETTLE_DELAY;
  endtask

  task automatic put_address(bit write, bit [11:0] address, bit [2:0] size);
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    haddr = address;
    hsize = size;
  endtask

  task automatic put_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'd2;
  endtask

  function automatic void expect_outputs(bit ready, bit response, bit [31:0] data, string what);
    if (hreadyout !== ready || hresp !== response || hrdata !== data)
      fail($sformatf("%s: hreadyout %b hresp %b hrdata %h, expected %b %b %h", what, hreadyout, hresp, hrdata,
                     ready, response, data));
  endfunction

  // Data phase of a transfer whose address phase ended at the last edge
  task automatic finish_transfer(bit write, bit [31:0] data, bit error, string what);
    hwdata = write ? data : 32'd0;
    settle();
    if (error)
      expect_outputs(1'b0, 1'b1, 32'd0, {what, ", first ERROR cycle"});
    else
      expect_outputs(1'b1, 1'b0, write ? 32'd0 : data, what);
    next_cycle();
    if (error) begin
      settle();
      expect_outputs(1'b1, 1'b1, 32'd0, {what, ", second ERROR cycle"});
      next_cycle();
    end
    transfers_checked++;
  endtask

  // One transfer and one idle cycle behind it, from a drive point to the next
  task automatic transfer(bit write, bit [11:0] address, bit [2:0] size, bit [31:0] data, bit error, string what);
    put_address(write, address, size);
    next_cycle();
    put_idle();
    finish_transfer(write, data, error, what);
    settle();
    expect_outputs(1'b1, 1'b0, 32'd0, {what, ", idle cycle behind it"});
    next_cycle();
  endtask

  task automatic read_expect(bit [11:0] address, bit [31:0] data, string what);
    transfer(1'b0, address, 3'd2, data, 1'b0, what);
  endtask

  task automatic write_okay(bit [11:0] address, bit [31:0] data, string what);
    transfer(1'b1, address, 3'd2, data, 1'b0, what);
  endtask

  // Seeds away from their reset values, so that a reset shows
  task automatic load_seeds(bit [31:0] seed0, bit [31:0] seed1);
    write_okay(SEED0_ADDRESS, seed0, "SEED0 write");
    write_okay(SEED1_ADDRESS, seed1, "SEED1 write");
    read_expect(SEED0_ADDRESS, seed0, "SEED0 read after its write");
    read_expect(SEED1_ADDRESS, seed1, "SEED1 read after its write");
  endtask

  task automatic hold_reset(int cycles);
    repeat (cycles)
      next_cycle();
  endtask

  // Release with an ID read in the first cycle after it, then normal service
  task automatic release_and_check(string label);
    fab_rst_n = 1'b1;
    put_address(1'b0, ID_ADDRESS, 3'd2);
    next_cycle();
    put_idle();
    finish_transfer(1'b0, ID_VALUE, 1'b0, {label, ": ID read right after release"});
    transfer(1'b1, ID_ADDRESS, 3'd2, 32'h0000_00FF, 1'b1, {label, ": ID write after release"});
    transfer(1'b0, SEED0_ADDRESS, 3'd1, 32'd0, 1'b1, {label, ": halfword SEED0 read after release"});
    read_expect(SEED0_ADDRESS, SEED0_RESET, {label, ": SEED0 after release"});
    read_expect(SEED1_ADDRESS, SEED1_RESET, {label, ": SEED1 after release"});
    read_expect(CONTROL_ADDRESS, 32'd0, {label, ": CONTROL after release"});
    read_expect(STATUS_ADDRESS, 32'd0, {label, ": STATUS after release"});
    resets_applied++;
  endtask

  // Power-on
  task automatic power_on();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    put_idle();
    #20ns;
    next_cycle();
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (CORE_READY_CYCLES + 8)
      @(posedge core_clk);
    next_cycle();
    read_expect(ID_ADDRESS, ID_VALUE, "ID after power-on");
    read_expect(SEED0_ADDRESS, SEED0_RESET, "SEED0 after power-on");
    read_expect(SEED1_ADDRESS, SEED1_RESET, "SEED1 after power-on");
    read_expect(STATUS_ADDRESS, 32'd0, "STATUS after power-on");
  endtask

  // Reset first sampled with an erroring write of ID in its address phase
  task automatic reset_at_error_address();
    load_seeds(32'h1234_5678, 32'h9ABC_DEF0);
    put_address(1'b1, ID_ADDRESS, 3'd2);
    fab_rst_n = 1'b0;
    next_cycle();
    put_idle();
    hwdata = 32'h0000_00AA;
    hold_reset(FAB_RESET_CYCLES);
    release_and_check("reset at an ERROR address phase");
  endtask

  // Reset first sampled with a legal SEED0 read in its address phase
  task automatic reset_at_read_address();
    load_seeds(32'h0F0F_1E1E, 32'h2D2D_3C3C);
    put_address(1'b0, SEED0_ADDRESS, 3'd2);
    fab_rst_n = 1'b0;
    next_cycle();
    put_idle();
    hold_reset(FAB_RESET_CYCLES);
    release_and_check("reset at a read address phase");
  endtask

  // Reset first sampled at the end of the first or second ERROR cycle
  task automatic reset_in_error(int error_cycle);
    string label;
    label = $sformatf("reset in ERROR cycle %0d", error_cycle);
    load_seeds(32'hC001_D00D, 32'h600D_F00D);
    put_address(1'b0, SEED0_ADDRESS, 3'd0);
    next_cycle();
    put_idle();
    if (error_cycle == 2) begin
      settle();
      expect_outputs(1'b0, 1'b1, 32'd0, {label, ", first ERROR cycle"});
      next_cycle();
    end
    fab_rst_n = 1'b0;
    settle();
    if (error_cycle == 2)
      expect_outputs(1'b1, 1'b1, 32'd0, {label, ", second ERROR cycle"});
    else
      expect_outputs(1'b0, 1'b1, 32'd0, {label, ", first ERROR cycle"});
    next_cycle();
    hold_reset(FAB_RESET_CYCLES);
    release_and_check(label);
  endtask

  // Reset first sampled at the end of a data phase
  task automatic reset_in_data_phase(bit write);
    string label;
    label = write ? "reset in a SEED1 write data phase" : "reset in a SEED0 read data phase";
    load_seeds(32'hA5A5_0001, 32'h5A5A_0002);
    put_address(write, write ? SEED1_ADDRESS : SEED0_ADDRESS, 3'd2);
    next_cycle();
    put_idle();
    fab_rst_n = 1'b0;
    hwdata = write ? 32'h7777_8888 : 32'd0;
    settle();
    expect_outputs(1'b1, 1'b0, write ? 32'd0 : 32'hA5A5_0001, {label, ", data phase"});
    next_cycle();
    hold_reset(FAB_RESET_CYCLES);
    release_and_check(label);
  endtask

  // Transfers offered in every cycle while fab_rst_n is low
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] data;
  } request_t;

  task automatic traffic_under_reset();
    request_t requests [$];
    load_seeds(32'h3141_5926, 32'h2718_2818);
    fab_rst_n = 1'b0;
    next_cycle();
    requests = '{
      '{1'b1, ID_ADDRESS, 3'd2, 32'h0000_0001},
      '{1'b0, SEED0_ADDRESS, 3'd2, 32'd0},
      '{1'b0, SEED1_ADDRESS, 3'd1, 32'd0},
      '{1'b0, ID_ADDRESS, 3'd2, 32'd0},
      '{1'b1, STATUS_ADDRESS, 3'd2, 32'hFFFF_FFFF},
      '{1'b0, 12'h002, 3'd2, 32'd0},
      '{1'b1, CONTROL_ADDRESS, 3'd2, 32'h0000_0001},
      '{1'b0, STATUS_ADDRESS, 3'd2, 32'd0},
      '{1'b1, 12'h014, 3'd2, 32'h0000_0002},
      '{1'b1, SEED1_ADDRESS, 3'd2, 32'hBAD0_5EED},
      '{1'b0, SEED1_ADDRESS, 3'd2, 32'd0},
      '{1'b1, SEED0_ADDRESS, 3'd2, 32'hDEAD_BEEF}
    };

    // The last request is a SEED0 write whose data phase is the first cycle
    // after release. It must not land, so hwdata keeps its data then.
    hwdata = 32'd0;
    foreach (requests[index]) begin
      put_address(requests[index].write, requests[index].address, requests[index].size);
      next_cycle();
      hwdata = requests[index].data;
    end
    release_and_check("transfers under reset");
  endtask

  // Watchdog
  initial begin
    #(watchdog_us * 1us);
    fail($sformatf("watchdog, still running after %0d us", watchdog_us));
  end

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      core_period_ps = int'(core_period_ns * 1000.0);
    $display("fab_rst_n bench, core period %0d ps", core_period_ps);
    clocks_on = 1'b1;

    power_on();
    reset_at_error_address();
    reset_at_read_address();
    reset_in_error(1);
    reset_in_error(2);
    reset_in_data_phase(1'b0);
    reset_in_data_phase(1'b1);
    traffic_under_reset();

    $display("%0d fabric resets, %0d cycles under fab_rst_n checked, %0d transfers checked", resets_applied,
             reset_cycles_checked, transfers_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
