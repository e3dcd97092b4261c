// Arrival-ordered log of 512 slots and the ports of its record and link macros.
// The tail stamp T allocates one slot for each header, and the head stamp H walks past
// removed slots one a cycle. The span T - H, which admission limits to 512, is kept as a
// counter. A live bit for each slot is set at allocation and cleared at removal, and a
// live count (occupancy) clears the overflow flag when it reaches zero.
module umq_log (
  input  logic                  clk,
  input  logic                  rst_n,

  // bookkeeping
  input  logic                  alloc,
  input  logic                  release_slot,
  input  logic [8:0]            released_slot,
  input  logic                  live_increment,
  input  logic                  live_decrement,
  input  logic                  overflow_set,

  // record and link traffic
  input  logic                  record_write,
  input  logic [8:0]            record_slot,
  input  logic [127:0]          record_data,
  input  logic                  link_write,
  input  logic [8:0]            link_slot,
  input  logic [8:0]            link_next,
  input  logic                  head_read,
  input  logic [8:0]            head_slot,
  input  logic                  confirm_read,
  input  logic [8:0]            confirm_slot,
  output logic [127:0]          read_record,
  output logic [8:0]            read_next,

  // state
  output logic [9:0]            tail_stamp,
  output logic [9:0]            head_stamp,
  output logic [511:0]          live,
  output logic [9:0]            span,
  output logic [9:0]            occupancy,
  output logic                  overflow,

  // log records, two 256x128
  output logic [1:0]            log_ce,
  output logic [1:0]            log_we,
  output logic [1:0][7:0]       log_addr,
  output logic [1:0][127:0]     log_wdata,
  input  logic [1:0][127:0]     log_rdata,

  // links, two 256x32
  output logic [1:0]            link_ce,
  output logic [1:0]            link_we,
  output logic [1:0][7:0]       link_addr,
  output logic [1:0][31:0]      link_wdata,
  input  logic [1:0][31:0]      link_rdata
);

  logic       read_enable;
  logic [8:0] read_slot;
  logic       read_macro;
  logic [9:0] occupancy_next;
  logic [9:0] head_next;
  logic       head_free;
  logic [9:0] span_if_step;
  logic [9:0] span_if_hold;

  // stamps
  // H + 1 is held ready, so the live-bit select only enables the step.
  assign head_free = (span != 10'd0) && !live[head_stamp[8:0]];
  assign span_if_step = alloc ? span : span - 10'd1;
  assign span_if_hold = alloc ? span + 10'd1 : span;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_stamp <= '0;
      head_stamp <= '0;
      head_next <= 10'd1;
      span <= '0;
    end else begin
      if (alloc) begin
        tail_stamp <= tail_stamp + 10'd1;
      end
      if (head_free) begin
        head_stamp <= head_next;
        head_next <= head_next + 10'd1;
      end
      span <= head_free ? span_if_step : span_if_hold;
    end
  end

  // live bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      for (int s = 0; s < 512; s++) begin
        if (alloc && tail_stamp[8:0] == 9'(s)) begin
          live[s] <= 1'b1;
        end else if (release_slot && released_slot == 9'(s)) begin
          live[s] <= 1'b0;
        end
      end
    end
  end

  // occupancy and overflow flag
  assign occupancy_next = occupancy + 10'(live_increment) - 10'(live_decrement);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      overflow <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      overflow <= (overflow || overflow_set) && (occupancy_next != 10'd0);
    end
  end

  // macro ports
  assign read_enable = head_read || confirm_read;
  assign read_slot = head_read ? head_slot : confirm_slot;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      log_ce[m] = (record_write && record_slot[0] == 1'(m)) || (read_enable && read_slot[0] == 1'(m));
      log_we[m] = record_write && record_slot[0] == 1'(m);
      log_addr[m] = record_write ? record_slot[8:1] : read_slot[8:1];
      log_wdata[m] = record_data;
      link_ce[m] = (link_write && link_slot[0] == 1'(m)) || (read_enable && read_slot[0] == 1'(m));
      link_we[m] = link_write && link_slot[0] == 1'(m);
      link_addr[m] = link_write ? link_slot[8:1] : read_slot[8:1];
      link_wdata[m] = {23'd0, link_next};
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_macro <= read_slot[0];
    end
  end

  assign read_record = log_rdata[read_macro];
  assign read_next = link_rdata[read_macro][8:0];

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(head_read && confirm_read));
      assert (!(record_write && read_enable));
      assert (!(link_write && read_enable));
      assert (!(alloc && release_slot && tail_stamp[8:0] == released_slot));
      assert (!(release_slot && !live[released_slot]));
      assert (span <= 10'd512);
      assert (span == tail_stamp - head_stamp);
      assert (head_next == head_stamp + 10'd1);
      assert (!(live_decrement && !live_increment && occupancy == 10'd0));
    end
  end

endmodule
