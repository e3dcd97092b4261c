// AHB-Lite register slave on fab_clk with the hash seeds, CONTROL, STATUS and
// ID.
// Each transfer is checked in its address phase. A legal one is registered and
// completes in the next cycle with OKAY, and any other gets a two-cycle ERROR
// and changes nothing. Writes land at the end of the data phase, and read data
// is selected from the registers during the data phase, so a read right behind
// a write returns the new value.
//
// Late change, metal revision 1: a CONTROL read completes with OKAY and reads
// zero, and the read-only ID register at 0x010 gives the metal revision and
// the stash depth. Software that reads the whole map at start-up took a bus
// fault on CONTROL, and could not tell a part with a metal fix from one
// without. The change was made in metal only, with spare cells, on the
// layouts of release 1.1 (the specification's section on late changes).
module umq_ahb_regs
  import umq_pkg::*;
#(
  parameter int STASH_DEPTH = STASH_DEPTH_DEFAULT
)
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        core_rst_n,
  output logic        core_in_reset,

  output logic [31:0] seed0,
  output logic [31:0] seed1,
  output logic        apply_write,
  input  logic        apply_pending,
  input  logic        apply_refused,

  input  logic [16:0] core_status
);

  logic transfer;
  logic is_seed0;
  logic is_seed1;
  logic is_control;
  logic is_status;
  logic is_id;
  logic pending_ahead;
  logic bad_access;
  logic bad_direction;
  logic blocked_control;
  logic blocked_seed;
  logic error;
  logic accept;

  logic write_seed0;
  logic write_seed1;
  logic write_control;
  logic read_seed0;
  logic read_seed1;
  logic read_status;
  logic read_id;
  logic error_first;
  logic error_second;

  logic [31:0] status_word;
  logic [31:0] id_word;

  // Core reset view
  // The synchronizer output falls asynchronously to fab_clk. We register it
  // once more so that every fabric flop sees the assertion at the same edge.
  always_ff @(posedge clk) begin
    core_in_reset <= !core_rst_n;
  end

  // Address phase decode
  assign transfer = hsel && hready && htrans[1];
  assign is_seed0 = haddr == ADDR_SEED0;
  assign is_seed1 = haddr == ADDR_SEED1;
  assign is_control = haddr == ADDR_CONTROL;
  assign is_status = haddr == ADDR_STATUS;
  assign is_id = haddr == ADDR_ID;

  // A CONTROL write in its data phase sets apply_pending at this edge, so the
  // transfer behind it must already see the APPLY as pending.
  assign pending_ahead = apply_pending || apply_write;

  // Error rules
  assign bad_access = hsize != 3'd2 || !(is_seed0 || is_seed1 || is_control || is_status || is_id);
  assign bad_direction = (is_status || is_id) && hwrite;
  assign blocked_control = is_control && hwrite && (core_in_reset || pending_ahead);
  assign blocked_seed = (is_seed0 || is_seed1) && hwrite && pending_ahead;
  assign error = transfer && (bad_access || bad_direction || blocked_control || blocked_seed);
  assign accept = transfer && !error;

  // Data phase state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seed0 <= 1'b0;
      write_seed1 <= 1'b0;
      write_control <= 1'b0;
      read_seed0 <= 1'b0;
      read_seed1 <= 1'b0;
      read_status <= 1'b0;
      read_id <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      write_seed0 <= accept && hwrite && is_seed0;
      write_seed1 <= accept && hwrite && is_seed1;
      write_control <= accept && hwrite && is_control;
      read_seed0 <= accept && !hwrite && is_seed0;
      read_seed1 <= accept && !hwrite && is_seed1;
      read_status <= accept && !hwrite && is_status;
      read_id <= accept && !hwrite && is_id;
      error_first <= error;
      error_second <= error_first;
    end
  end

  // Seed registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed0 <= SEED0_RESET;
      seed1 <= SEED1_RESET;
    end else begin
      if (write_seed0) begin
        seed0 <= hwdata;
      end
      if (write_seed1) begin
        seed1 <= hwdata;
      end
    end
  end

  assign apply_write = write_control && hwdata[0];

  // Read data and response
  // The copy of the core fields clears one edge after core_in_reset rises, so
  // the fields are masked here to read zero in that first cycle as well.
  assign status_word = {12'd0, core_in_reset, apply_refused, apply_pending,
                        core_status & {17{!core_in_reset}}};

  assign id_word = {19'd0, 5'(STASH_DEPTH), METAL_REVISION};

  // A CONTROL read is accepted and sets no read flag, so it reads zero.
  assign hrdata = ({32{read_seed0}} & seed0)
                | ({32{read_seed1}} & seed1)
                | ({32{read_status}} & status_word)
                | ({32{read_id}} & id_word);

  assign hreadyout = !error_first;
  assign hresp = error_first || error_second;

endmodule
