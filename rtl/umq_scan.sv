// Summary of the log and the scan that resolves wildcard, oldest-entry and overflow probes.
// Each insert writes its 64-bit summary entry (context, tag, source hash, stamp) by a
// read-modify-write of its row. A scan takes H once and reads one row of both summary
// macros a cycle from H's row, then matches the eight lanes, picks the oldest lane of the
// row and merges it with the oldest so far, each in its own stage, where age is stamp - H.
// The candidate is confirmed against its log record, and a rejected one restarts the scan
// at its own row for larger ages only, with H's row read again last for its wrapped lanes.
// A confirmed header is returned at once and then removed through the index pipeline.
module umq_scan
  import umq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // summary entry of a new header
  input  logic                   alloc,
  input  logic [9:0]             alloc_stamp,
  input  logic [63:0]            alloc_key,

  // scan requests
  input  logic                   wildcard_start,
  input  logic [79:0]            wildcard_probe,
  input  logic                   exact_start,
  input  logic [63:0]            exact_key,
  input  logic [13:0]            exact_receive_id,

  // log state
  input  logic [9:0]             span,
  input  logic [9:0]             head_stamp,
  input  logic [511:0]           live,

  // confirm
  output logic                   confirm_read,
  output logic [8:0]             confirm_slot,
  input  logic [127:0]           read_record,
  input  logic [8:0]             read_next,

  // result
  output logic                   result_write,
  output logic [159:0]           result_data,

  // removal through the index pipeline
  output logic                   pop_valid,
  output logic [63:0]            pop_key,
  output logic [8:0]             pop_slot,
  output logic [8:0]             pop_next,
  input  logic                   pop_taken,

  output logic                   busy,

  // summary, two 64x256
  output logic [1:0]             sum_ce,
  output logic [1:0]             sum_we,
  output logic [1:0][5:0]        sum_addr,
  output logic [1:0][255:0]      sum_wdata,
  input  logic [1:0][255:0]      sum_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    CONFIRM,
    POP
  } state_t;

  state_t state;

  // probe under scan
  logic [11:0] probe_context;
  logic [19:0] probe_source;
  logic [31:0] probe_tag;
  logic        probe_any_source;
  logic        probe_any_tag;
  logic        probe_oldest;
  logic [13:0] probe_receive_id;
  logic        probe_overflow;
  logic [9:0]  probe_hash;

  // snapshot of H and the rows to read
  logic [9:0]  base;
  logic [5:0]  base_row;
  logic [2:0]  base_lane;
  logic [6:0]  last_row;
  logic [6:0]  next_row;
  logic [6:0]  end_row;
  logic        floor_valid;
  logic [8:0]  floor_age;
  logic [4:0]  false_hits;

  // row pipeline of read, match, oldest of the row and oldest so far
  logic        read_valid;
  logic [5:0]  read_row;
  logic [5:0]  read_relative;
  logic [7:0]  read_above;
  logic        match_valid;
  logic [5:0]  match_row;
  logic [5:0]  match_relative;
  logic [7:0]  match_lanes;
  logic        winner_valid;
  logic [8:0]  winner_slot;
  logic [8:0]  winner_age;
  logic        best_valid;
  logic [8:0]  best_slot;
  logic [8:0]  best_age;

  // summary entry of a new header
  logic        pending;
  logic        pending_macro;
  logic [5:0]  pending_row;
  logic [1:0]  pending_lane;
  logic [63:0] pending_entry;

  logic        start;
  logic        snapshot;
  logic [6:0]  reach_row;
  logic        scan_read;
  logic [5:0]  scan_row;
  logic [7:0]  lane_above;
  logic        more_rows;
  logic        stop;
  logic [9:0]  next_min_age;
  logic        drained;
  logic [7:0]  row_live;
  logic [7:0]  lane_match;
  logic [7:0]  head_lanes;
  logic [2:0]  pick;
  logic        take;
  logic        confirmed;
  logic [6:0]  resume_row;
  logic [9:0]  best_stamp;
  logic [31:0] status;

  // start
  // While idle, the probe and snapshot registers follow their sources, so the start
  // decision drives only the state and the first read.
  assign start = (state == IDLE) && (wildcard_start || exact_start);
  assign snapshot = (state == IDLE) && !start;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (exact_start) begin
        probe_context <= exact_key[11:0];
        probe_source <= exact_key[31:12];
        probe_tag <= exact_key[63:32];
        probe_any_source <= 1'b0;
        probe_any_tag <= 1'b0;
        probe_oldest <= 1'b0;
        probe_receive_id <= exact_receive_id;
      end else begin
        probe_context <= wildcard_probe[11:0];
        probe_source <= wildcard_probe[31:12];
        probe_tag <= wildcard_probe[63:32];
        probe_any_source <= wildcard_probe[ANY_SOURCE_BIT];
        probe_any_tag <= wildcard_probe[ANY_TAG_BIT];
        probe_oldest <= wildcard_probe[ANY_SOURCE_BIT]
                     && wildcard_probe[ANY_TAG_BIT]
                     && (wildcard_probe[63:32] == OLDEST_ENTRY_TAG);
        probe_receive_id <= wildcard_probe[79:66];
      end
      probe_overflow <= exact_start;
    end
  end

  assign probe_hash = probe_source[9:0] ^ probe_source[19:10];

  // relative row of the youngest live entry
  // An empty log reads one row and finds nothing.
  assign reach_row = (span == 10'd0) ? 7'd0 : 7'((span + {7'd0, head_stamp[2:0]} - 10'd1) >> 3);

  always_ff @(posedge clk) begin
    if (snapshot) begin
      base <= head_stamp;
      last_row <= reach_row;
      end_row <= (reach_row > 7'd63) ? 7'd63 : reach_row;
    end else if (state == CONFIRM && !confirmed) begin
      end_row <= (resume_row == 7'd0 && last_row > 7'd63) ? 7'd63 : last_row;
    end
  end

  assign base_row = base[8:3];
  assign base_lane = base[2:0];

  // row reads
  // Relative row 64 is H's row again, read for its wrapped lanes.
  assign next_min_age = {next_row, 3'd0} - {7'd0, base_lane};
  assign stop = best_valid && ({1'b0, best_age} < next_min_age);
  assign more_rows = (state == SCAN) && (next_row <= end_row) && !stop;
  assign scan_read = start || more_rows;
  assign scan_row = base_row + next_row[5:0];
  assign drained = (state == SCAN) && !more_rows && !read_valid && !match_valid && !winner_valid;

  // ages above the floor, worked out while the row is read
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [8:0] age;
      age = {next_row[5:0], 3'(l)} - {6'd0, base_lane};
      lane_above[l] = !floor_valid || (age > floor_age);
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      next_row <= {6'd0, start};
      floor_valid <= 1'b0;
      false_hits <= '0;
    end else if (more_rows) begin
      next_row <= next_row + 7'd1;
    end else if (state == CONFIRM && !confirmed) begin
      next_row <= resume_row;
      floor_valid <= 1'b1;
      floor_age <= best_age;
      false_hits <= false_hits + 5'(false_hits != 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= scan_read;
    end
  end

  // loaded every cycle and used only behind read_valid
  // A load enable would put the stop decision in front of these registers.
  always_ff @(posedge clk) begin
    read_row <= scan_row;
    read_relative <= next_row[5:0];
    read_above <= lane_above;
  end

  // match stage
  assign row_live = live[8 * read_row +: 8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [63:0] entry;
      logic [8:0]  slot;
      logic        lap;
      entry = sum_rdata[l / 4][64 * (l % 4) +: 64];
      slot = {read_row, 3'(l)};
      lap = base[9] ^ (slot < base[8:0]);
      lane_match[l] = row_live[l]
                    && read_above[l]
                    && (entry[63:54] == {lap, slot})
                    && (probe_oldest || entry[11:0] == probe_context)
                    && (probe_any_tag || entry[43:12] == probe_tag)
                    && (probe_any_source || entry[53:44] == probe_hash);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      match_row <= read_row;
      match_relative <= read_relative;
      match_lanes <= lane_match;
    end
  end

  // oldest lane of the row
  // In H's row the lanes from H's lane onward come first, elsewhere lane 0 does.
  assign head_lanes = (match_relative == 6'd0) ? match_lanes & (8'hFF << base_lane) : match_lanes;

  always_comb begin
    pick = '0;
    for (int l = 7; l >= 0; l--) begin
      if (head_lanes != 8'd0 ? head_lanes[l] : match_lanes[l]) begin
        pick = 3'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= match_valid && (match_lanes != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      winner_slot <= {match_row, pick};
      winner_age <= {match_relative, pick} - {6'd0, base_lane};
    end
  end

  // oldest so far
  assign take = winner_valid && (!best_valid || winner_age < best_age);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (state == IDLE || state == CONFIRM) begin
      best_valid <= 1'b0;
    end else if (take) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      best_slot <= winner_slot;
      best_age <= winner_age;
    end
  end

  // confirm against the log record
  assign confirm_read = drained && best_valid;
  assign confirm_slot = best_slot;
  assign confirmed = (probe_oldest || read_record[11:0] == probe_context)
                   && (probe_any_source || read_record[31:12] == probe_source)
                   && (probe_any_tag || read_record[63:32] == probe_tag);
  assign resume_row = 7'(({1'b0, best_age} + {7'd0, base_lane}) >> 3);

  // result
  assign best_stamp = {base[9] ^ (best_slot < base[8:0]), best_slot};
  assign result_write = (drained && !best_valid) || (state == CONFIRM && confirmed);

  always_comb begin
    status = '0;
    status[RECEIVE_ID_BITS-1:0] = probe_receive_id;
    status[STATUS_METHOD_LSB +: 2] = probe_overflow ? METHOD_OVERFLOW : METHOD_WILDCARD;
    status[STATUS_FALSE_HITS_LSB +: 5] = false_hits;
    if (state == CONFIRM) begin
      status[STATUS_HIT_BIT] = 1'b1;
      status[STATUS_STAMP_LSB +: STAMP_BITS] = best_stamp;
    end
  end

  assign result_data = {status, (state == CONFIRM) ? read_record : 128'd0};

  // removal
  always_ff @(posedge clk) begin
    if (state == CONFIRM && confirmed) begin
      pop_key <= read_record[63:0];
      pop_slot <= best_slot;
      pop_next <= read_next;
    end
  end

  assign pop_valid = state == POP;
  assign busy = state != IDLE;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (drained) begin
            state <= best_valid ? CONFIRM : IDLE;
          end
        end
        CONFIRM: begin
          state <= confirmed ? POP : SCAN;
        end
        POP: begin
          if (pop_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // summary entry of a new header, written back one cycle after its row is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      pending_macro <= alloc_stamp[2];
      pending_row <= alloc_stamp[8:3];
      pending_lane <= alloc_stamp[1:0];
      pending_entry <= {alloc_stamp, alloc_key[21:12] ^ alloc_key[31:22], alloc_key[63:32], alloc_key[11:0]};
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      sum_ce[m] = scan_read || (alloc && alloc_stamp[2] == 1'(m)) || (pending && pending_macro == 1'(m));
      sum_we[m] = pending && pending_macro == 1'(m);
      if (pending) begin
        sum_addr[m] = pending_row;
      end else if (alloc) begin
        sum_addr[m] = alloc_stamp[8:3];
      end else begin
        sum_addr[m] = scan_row;
      end
      for (int l = 0; l < 4; l++) begin
        sum_wdata[m][64 * l +: 64] = (pending_lane == 2'(l)) ? pending_entry : sum_rdata[m][64 * l +: 64];
      end
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(scan_read && (alloc || pending)));
      assert (!(wildcard_start && exact_start));
      assert (!((wildcard_start || exact_start) && state != IDLE));
    end
  end

endmodule
