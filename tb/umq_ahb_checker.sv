// AHB-Lite slave response rules
module umq_ahb_checker (
  input logic fab_clk,
  input logic fab_rst_n,
  input logic enable,
  input logic hreadyout,
  input logic hresp
);

  // ERROR takes two cycles
  error_second_cycle: assert property (
    @(posedge fab_clk) disable iff (!enable || !fab_rst_n)
    (hresp && !hreadyout) |=> (hresp && hreadyout)
  ) else $error("ERROR response without its second cycle");

  error_first_cycle: assert property (
    @(posedge fab_clk) disable iff (!enable || !fab_rst_n)
    (hresp && hreadyout) |-> $past(hresp && !hreadyout)
  ) else $error("ERROR response without its first cycle");

  // OKAY has no wait state
  no_wait_state: assert property (
    @(posedge fab_clk) disable iff (!enable)
    !hreadyout |-> hresp
  ) else $error("wait state without ERROR");

  // idle outputs from the first reset edge until release
  in_reset: assert property (
    @(posedge fab_clk) disable iff (!enable)
    !fab_rst_n |=> (hreadyout && !hresp)
  ) else $error("hreadyout low or hresp high during fabric reset");

endmodule
