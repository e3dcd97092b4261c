// Top level of the derivative with one log macro: the base's core, register slave and
// clock crossings, with the log in one 256x256 behind the pairing adapter, nine SRAMs
// in all.
module umq_filter_single_log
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

  // Resets in each domain
  logic core_rst_sync_n;
  logic core_rst_fab_n;
  logic fab_rst_core_n;

  // Register slave and crossings
  logic core_in_reset;
  logic [31:0] seed0;
  logic [31:0] seed1;
  logic apply_write;
  logic apply_pending;
  logic apply_refused;
  logic apply_req;
  logic [31:0] req_seed0;
  logic [31:0] req_seed1;
  logic apply_ack;
  logic apply_taken_held;
  logic [16:0] core_status;
  logic status_req;
  logic status_ack;
  logic [16:0] status_snapshot;

  // Core seed and status ports
  logic apply_start;
  logic [31:0] apply_seed0;
  logic [31:0] apply_seed1;
  logic apply_done;
  logic apply_taken;
  logic [9:0] status_occupancy;
  logic status_span_full;
  logic [4:0] status_stash;
  logic status_overflow;

  // SRAM ports
  logic [1:0] log_ce;
  logic [1:0] log_we;
  logic [1:0][7:0] log_addr;
  logic [1:0][127:0] log_wdata;
  logic [1:0][127:0] log_rdata;
  logic log_ram_ce;
  logic log_ram_we;
  logic [7:0] log_ram_addr;
  logic [255:0] log_ram_wdata;
  logic [255:0] log_ram_rdata;
  logic [1:0] key_ce;
  logic [1:0] key_we;
  logic [1:0][7:0] key_addr;
  logic [1:0][127:0] key_wdata;
  logic [1:0][127:0] key_rdata;
  logic [1:0] chain_ce;
  logic [1:0] chain_we;
  logic [1:0][7:0] chain_addr;
  logic [1:0][63:0] chain_wdata;
  logic [1:0][63:0] chain_rdata;
  logic [1:0] link_ce;
  logic [1:0] link_we;
  logic [1:0][7:0] link_addr;
  logic [1:0][31:0] link_wdata;
  logic [1:0][31:0] link_rdata;
  logic [1:0] sum_ce;
  logic [1:0] sum_we;
  logic [1:0][5:0] sum_addr;
  logic [1:0][255:0] sum_wdata;
  logic [1:0][255:0] sum_rdata;

  // Reset synchronizers
  umq_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_rst_sync_n)
  );

  umq_reset_sync u_core_reset_fab_sync (
    .clk         (fab_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_rst_fab_n)
  );

  umq_reset_sync u_fab_reset_core_sync (
    .clk         (core_clk),
    .async_rst_n (fab_rst_n),
    .rst_n       (fab_rst_core_n)
  );

  // Register slave
  umq_ahb_regs #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_ahb_regs (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .core_rst_n    (core_rst_fab_n),
    .core_in_reset (core_in_reset),
    .seed0         (seed0),
    .seed1         (seed1),
    .apply_write   (apply_write),
    .apply_pending (apply_pending),
    .apply_refused (apply_refused),
    .core_status   (core_status)
  );

  // APPLY crossing
  umq_apply_fabric u_apply_fabric (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .core_in_reset (core_in_reset),
    .apply_write   (apply_write),
    .seed0         (seed0),
    .seed1         (seed1),
    .apply_pending (apply_pending),
    .apply_refused (apply_refused),
    .apply_req     (apply_req),
    .req_seed0     (req_seed0),
    .req_seed1     (req_seed1),
    .apply_ack     (apply_ack),
    .apply_taken   (apply_taken_held)
  );

  umq_apply_core u_apply_core (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .fab_rst_n   (fab_rst_core_n),
    .apply_req   (apply_req),
    .apply_ack   (apply_ack),
    .seed0       (req_seed0),
    .seed1       (req_seed1),
    .taken_held  (apply_taken_held),
    .apply_start (apply_start),
    .apply_seed0 (apply_seed0),
    .apply_seed1 (apply_seed1),
    .apply_done  (apply_done),
    .apply_taken (apply_taken)
  );

  // STATUS crossing
  umq_status_fabric u_status_fabric (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .core_in_reset (core_in_reset),
    .status_req    (status_req),
    .status_ack    (status_ack),
    .snapshot      (status_snapshot),
    .core_status   (core_status)
  );

  umq_status_core u_status_core (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .fab_rst_n  (fab_rst_core_n),
    .occupancy  (status_occupancy),
    .span_full  (status_span_full),
    .stash      (status_stash),
    .overflow   (status_overflow),
    .status_req (status_req),
    .status_ack (status_ack),
    .snapshot   (status_snapshot)
  );

  // Core
  umq_core #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_core (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .hdr_data         (hdr_data),
    .probe_valid      (probe_valid),
    .probe_ready      (probe_ready),
    .probe_data       (probe_data),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_data      (result_data),
    .apply_start      (apply_start),
    .apply_seed0      (apply_seed0),
    .apply_seed1      (apply_seed1),
    .apply_done       (apply_done),
    .apply_taken      (apply_taken),
    .status_occupancy (status_occupancy),
    .status_span_full (status_span_full),
    .status_stash     (status_stash),
    .status_overflow  (status_overflow),
    .log_ce           (log_ce),
    .log_we           (log_we),
    .log_addr         (log_addr),
    .log_wdata        (log_wdata),
    .log_rdata        (log_rdata),
    .key_ce           (key_ce),
    .key_we           (key_we),
    .key_addr         (key_addr),
    .key_wdata        (key_wdata),
    .key_rdata        (key_rdata),
    .chain_ce         (chain_ce),
    .chain_we         (chain_we),
    .chain_addr       (chain_addr),
    .chain_wdata      (chain_wdata),
    .chain_rdata      (chain_rdata),
    .link_ce          (link_ce),
    .link_we          (link_we),
    .link_addr        (link_addr),
    .link_wdata       (link_wdata),
    .link_rdata       (link_rdata),
    .sum_ce           (sum_ce),
    .sum_we           (sum_we),
    .sum_addr         (sum_addr),
    .sum_wdata        (sum_wdata),
    .sum_rdata        (sum_rdata)
  );

  // Log records, two a row of one 256x256
  umq_log_pair u_log_pair (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .log_ce    (log_ce),
    .log_we    (log_we),
    .log_addr  (log_addr),
    .log_wdata (log_wdata),
    .log_rdata (log_rdata),
    .ram_ce    (log_ram_ce),
    .ram_we    (log_ram_we),
    .ram_addr  (log_ram_addr),
    .ram_wdata (log_ram_wdata),
    .ram_rdata (log_ram_rdata)
  );

  umq_sram_256x256 u_log (
    .clk   (core_clk),
    .ce    (log_ram_ce),
    .we    (log_ram_we),
    .addr  (log_ram_addr),
    .wdata (log_ram_wdata),
    .rdata (log_ram_rdata)
  );

  // Index keys
  umq_sram_256x128 u_key0 (
    .clk   (core_clk),
    .ce    (key_ce[0]),
    .we    (key_we[0]),
    .addr  (key_addr[0]),
    .wdata (key_wdata[0]),
    .rdata (key_rdata[0])
  );

  umq_sram_256x128 u_key1 (
    .clk   (core_clk),
    .ce    (key_ce[1]),
    .we    (key_we[1]),
    .addr  (key_addr[1]),
    .wdata (key_wdata[1]),
    .rdata (key_rdata[1])
  );

  // Chain words
  umq_sram_256x64 u_chain0 (
    .clk   (core_clk),
    .ce    (chain_ce[0]),
    .we    (chain_we[0]),
    .addr  (chain_addr[0]),
    .wdata (chain_wdata[0]),
    .rdata (chain_rdata[0])
  );

  umq_sram_256x64 u_chain1 (
    .clk   (core_clk),
    .ce    (chain_ce[1]),
    .we    (chain_we[1]),
    .addr  (chain_addr[1]),
    .wdata (chain_wdata[1]),
    .rdata (chain_rdata[1])
  );

  // Links
  umq_sram_256x32 u_link0 (
    .clk   (core_clk),
    .ce    (link_ce[0]),
    .we    (link_we[0]),
    .addr  (link_addr[0]),
    .wdata (link_wdata[0]),
    .rdata (link_rdata[0])
  );

  umq_sram_256x32 u_link1 (
    .clk   (core_clk),
    .ce    (link_ce[1]),
    .we    (link_we[1]),
    .addr  (link_addr[1]),
    .wdata (link_wdata[1]),
    .rdata (link_rdata[1])
  );

  // Summary
  umq_sram_64x256 u_sum0 (
    .clk   (core_clk),
    .ce    (sum_ce[0]),
    .we    (sum_we[0]),
    .addr  (sum_addr[0]),
    .wdata (sum_wdata[0]),
    .rdata (sum_rdata[0])
  );

  umq_sram_64x256 u_sum1 (
    .clk   (core_clk),
    .ce    (sum_ce[1]),
    .we    (sum_we[1]),
    .addr  (sum_addr[1]),
    .wdata (sum_wdata[1]),
    .rdata (sum_rdata[1])
  );

  // Scan chains are stitched after synthesis, which replaces this tie.
  assign scan_out = '0;

endmodule
