// Operation control of the bank: S1 arbitration, the S2 outcome and the S3 controls.
module bank_control (
  input  logic             clk,
  input  logic             rst,
  output logic             close,

  // S1 sources
  input  logic             port_valid,
  input  logic             port_write,
  input  logic [41:0]      port_address,
  input  logic [5:0]       port_tag,
  input  logic [15:0]      port_mask,
  input  logic             install_request,
  input  logic [1:0]       install_entry,
  input  logic [41:0]      install_address,
  output logic             install_take,
  input  logic             step_request,
  input  logic             step_clear,
  input  logic             step_last,
  input  logic [4:0]       step_set,
  input  logic [9:0]       release_owner,
  input  logic             walker_busy,
  output logic             step_take,
  input  logic             head_request,
  input  logic             head_write,
  input  logic [41:0]      head_address,
  input  logic [5:0]       head_tag,
  input  logic [15:0]      head_mask,
  output logic             head_take,

  // S1 controls
  output logic             s1_valid,
  output logic             tag_read,
  output logic [4:0]       tag_read_set,
  output logic [4:0]       lanes_read_set,
  output logic             data_load,
  output logic             select_replay,
  output logic             select_fill,

  // S2 operation
  output logic             s2_valid,
  output logic [4:0]       s2_set,
  output logic [41:0]      s2_address,
  output logic             s2_bypass,
  output logic [1:0]       s2_entry,
  output logic [3:0]       blocked,
  output logic             force_way_valid,
  output logic [1:0]       force_way,

  // S2 inputs
  input  logic [3:0]       hit,
  input  logic             hit_any,
  input  logic [3:0]       victim,
  input  logic             victim_found,
  input  logic [1:0]       read_way,
  input  logic [3:0]       chosen,
  input  logic [3:0][45:0] entries,
  input  logic [3:0]       release_match,
  input  logic [3:0]       complete,
  input  logic [15:0]      way_lanes,
  input  logic             spilled,
  input  logic             fill_match,
  input  logic             spill_match,
  input  logic             queue_match,
  input  logic             fill_free,
  input  logic             spill_free,
  input  logic [1:0]       fill_index,
  input  logic [1:0]       spill_index,
  input  logic [3:0]       reserved,
  input  logic [1:0]       entry_way,
  input  logic [5:0]       entry_tag,
  input  logic [15:0]      entry_lanes,
  input  logic             spill_freed,
  input  logic             replay_empty,

  // S2 updates
  output logic [3:0]       access,
  output logic             replace,
  output logic             replace_valid,
  output logic             replace_dirty,
  output logic             set_valid,
  output logic             set_dirty,
  output logic             invalidate,
  output logic             clear,
  output logic             fill_allocate,
  output logic [5:0]       fill_tag,
  output logic [15:0]      fill_lanes,
  output logic             fill_release,
  output logic             spill_allocate,
  output logic [41:0]      spill_address,
  output logic             head_done,
  output logic             pop,
  output logic             wake,
  output logic             enqueue,
  output logic             enqueue_write,
  output logic [5:0]       enqueue_tag,
  output logic [15:0]      enqueue_mask,
  output logic             data_read,
  output logic             write_load,
  output logic [15:0]      write_keep,

  // S3 controls
  output logic             s3_write,
  output logic [6:0]       s3_address,
  output logic [15:0]      s3_lanes,
  output logic [15:0]      s3_take,
  output logic             s3_respond,
  output logic [5:0]       s3_tag,
  output logic             capture,
  output logic [1:0]       capture_index,
  output logic             push,
  output logic             push_spill,
  output logic             push_fill,
  output logic             push_done,
  output logic [1:0]       push_spill_index,
  output logic [1:0]       push_fill_index,
  output logic             s3_lanes_write,
  output logic [15:0]      s3_lanes_value,
  output logic             s3_filter_write,
  output logic [9:0]       s3_filter_index,

  // occupancy
  output logic             up_occ_inc,
  output logic [1:0]       up_occ_inc_space,
  output logic [2:0]       up_occ_dec,
  output logic [1:0]       up_occ_dec_space
);

  localparam logic [15:0] ALL_LANES = 16'hffff;

  // S1 ARBITRATION
  logic        select_port;
  logic        select_step;
  logic [41:0] s1_address;
  logic [4:0]  s1_set;

  assign select_port   = port_valid;
  assign select_fill   = !port_valid && install_request;
  assign select_step   = !port_valid && !install_request && step_request;
  assign select_replay = !port_valid && !install_request && !step_request && head_request;
  assign s1_valid      = select_port || select_fill || select_step || select_replay;

  assign install_take = select_fill;
  assign step_take    = select_step;
  assign head_take    = select_replay;

  always_comb begin
    if (select_port) begin
      s1_address = port_address;
    end else if (select_fill) begin
      s1_address = install_address;
    end else if (select_step) begin
      s1_address = {release_owner, 32'd0};
    end else begin
      s1_address = head_address;
    end
  end

  // Each source forms its own set index, so that the tag read address follows the choice by one mux.
  always_comb begin
    if (select_port) begin
      s1_set = port_address[7:3] ^ port_address[36:32];
    end else if (select_fill) begin
      s1_set = install_address[7:3] ^ install_address[36:32];
    end else if (select_step) begin
      s1_set = step_set;
    end else begin
      s1_set = head_address[7:3] ^ head_address[36:32];
    end
  end

  assign tag_read     = s1_valid && !(select_step && step_clear);
  assign tag_read_set = s1_set;

  // The lane-valid bits are read without regard to an install, which takes its lanes from its fill entry.
  // This keeps a fill beat that arrives in this cycle off the path into the lane-valid read.
  always_comb begin
    if (port_valid) begin
      lanes_read_set = port_address[7:3] ^ port_address[36:32];
    end else if (step_request) begin
      lanes_read_set = step_set;
    end else begin
      lanes_read_set = head_address[7:3] ^ head_address[36:32];
    end
  end
  assign data_load    = (select_port && port_write) || (select_replay && head_write) || select_fill;

  // S2 REGISTER
  logic        s2_read;
  logic        s2_write;
  logic        s2_install;
  logic        s2_clear;
  logic        s2_release;
  logic        s2_last;
  logic        s2_replayed;
  logic [5:0]  s2_tag;
  logic [15:0] s2_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_read     <= (select_port && !port_write) || (select_replay && !head_write);
      s2_write    <= (select_port && port_write) || (select_replay && head_write);
      s2_install  <= select_fill;
      s2_clear    <= select_step && step_clear;
      s2_release  <= select_step && !step_clear;
      s2_last     <= step_last;
      s2_replayed <= select_replay;
      s2_address  <= s1_address;
      s2_set      <= s1_set;
      s2_tag      <= select_port ? port_tag : head_tag;
      s2_mask     <= select_port ? port_mask : head_mask;
      s2_entry    <= install_entry;
      s2_bypass   <= s2_valid && (s1_set == s2_set);
    end
  end

  // S2 WAYS
  logic [3:0]  valid;
  logic [3:0]  dirty;
  logic [3:0]  s3_way_blocked;

  for (genvar way = 0; way < 4; way++) begin : g_way
    assign valid[way] = entries[way][3];
    assign dirty[way] = entries[way][2];
  end

  assign force_way_valid = s2_install;
  assign force_way       = entry_way;
  // The way that the operation in S3 writes is no victim: its data write reaches the macro at the
  // edge at which a victim's data is read for its spill. A pass that writes no data blocks nothing.
  assign s3_way_blocked  = (s2_bypass && s3_write) ? (4'b0001 << s3_address[6:5]) : 4'b0000;
  assign blocked         = reserved | s3_way_blocked;

  logic        victim_valid;
  logic        victim_dirty;
  logic [41:0] victim_address;

  assign victim_valid = |(victim & valid);
  assign victim_dirty = |(victim & dirty);

  always_comb begin
    case (victim)
      4'b0010: victim_address = entries[1][45:4];
      4'b0100: victim_address = entries[2][45:4];
      4'b1000: victim_address = entries[3][45:4];
      default: victim_address = entries[0][45:4];
    endcase
  end

  // S2 OUTCOME
  logic read_op;
  logic write_op;
  logic install_op;
  logic release_op;
  logic clear_op;
  logic proceed;
  logic hit_complete;
  logic needs_spill;
  logic can_replace;
  logic read_hit;
  logic read_refill;
  logic read_zero;
  logic read_fill;
  logic write_hit;
  logic write_allocate;
  logic completed;
  logic replay;
  logic allocate;
  logic spill;
  logic no_victim;
  logic install_was_valid;

  assign read_op    = s2_valid && s2_read;
  assign write_op   = s2_valid && s2_write;
  assign install_op = s2_valid && s2_install;
  assign release_op = s2_valid && s2_release;
  assign clear_op   = s2_valid && s2_clear;

  assign proceed      = !fill_match && !spill_match && !(queue_match && !s2_replayed);
  assign hit_complete = |(hit & complete);
  assign needs_spill  = victim_valid && victim_dirty;
  assign can_replace  = victim_found && (!needs_spill || spill_free);

  assign read_hit       = read_op && proceed && hit_any && hit_complete;
  assign read_refill    = read_op && proceed && hit_any && !hit_complete && fill_free;
  assign read_zero      = read_op && proceed && !hit_any && can_replace && !spilled;
  assign read_fill      = read_op && proceed && !hit_any && can_replace && spilled && fill_free;
  assign write_hit      = write_op && proceed && hit_any;
  assign write_allocate = write_op && proceed && !hit_any && can_replace;

  assign completed = read_hit || read_refill || read_zero || read_fill || write_hit || write_allocate;
  assign replay    = (read_op || write_op) && !completed;
  assign allocate  = read_zero || read_fill || write_allocate;
  assign spill     = allocate && needs_spill;
  assign no_victim = (read_op || write_op) && proceed && !hit_any && !victim_found;

  assign install_was_valid = |(chosen & valid);

  // S2 UPDATES
  // Every pass counts as an access, replays included. Ages only steer the victim choice, and the
  // access then waits for no outcome.
  assign access        = (read_op || write_op || install_op) ? chosen : 4'b0000;
  assign replace       = allocate;
  assign replace_valid = !read_fill;
  assign replace_dirty = write_allocate;
  assign set_valid     = install_op;
  assign set_dirty     = write_hit;
  assign invalidate    = release_op;
  assign clear         = clear_op;

  logic        lanes_write;
  logic [15:0] lanes_value;

  assign lanes_write = write_hit || write_allocate || read_zero || read_fill || install_op;

  always_comb begin
    if (write_hit) begin
      lanes_value = way_lanes | s2_mask;
    end else if (write_allocate && spilled) begin
      lanes_value = s2_mask;
    end else if (read_fill) begin
      lanes_value = 16'h0000;
    end else begin
      lanes_value = ALL_LANES;
    end
  end

  assign fill_allocate  = read_refill || read_fill;
  assign fill_tag       = s2_tag;
  assign fill_lanes     = read_fill ? 16'h0000 : way_lanes;
  assign fill_release   = install_op;
  assign spill_allocate = spill;
  assign spill_address  = victim_address;

  assign head_done     = s2_valid && s2_replayed;
  assign pop           = s2_valid && s2_replayed && completed;
  assign enqueue       = replay && !s2_replayed;
  assign enqueue_write = s2_write;
  assign enqueue_tag   = s2_tag;
  assign enqueue_mask  = s2_mask;
  assign wake          = install_take || spill_freed || no_victim;

  assign data_read  = s2_valid && (s2_read || s2_write || s2_install);
  assign write_load = write_hit || write_allocate || read_zero || install_op;

  always_comb begin
    if (write_allocate && !spilled) begin
      write_keep = s2_mask;
    end else if (read_zero) begin
      write_keep = 16'h0000;
    end else begin
      write_keep = ALL_LANES;
    end
  end

  // Close the ports from the cycle after an operation enters the replay queue.
  assign close = walker_busy || install_request || !replay_empty || enqueue;

  // S3 REGISTER
  logic [15:0] written_lanes;
  logic [15:0] forward;
  logic [15:0] take;
  logic [2:0]  released;

  always_comb begin
    if (write_hit || (write_allocate && spilled)) begin
      written_lanes = s2_mask;
    end else if (install_op) begin
      written_lanes = ~entry_lanes;
    end else begin
      written_lanes = ALL_LANES;
    end
  end

  assign forward = (s3_write && s2_bypass && (s3_address[6:5] == read_way)) ? s3_lanes : 16'h0000;

  always_comb begin
    if (read_zero) begin
      take = ALL_LANES;
    end else if (install_op) begin
      take = ~entry_lanes;
    end else begin
      take = forward;
    end
  end

  always_comb begin
    released = 3'd0;
    for (int way = 0; way < 4; way++) begin
      released = released + {2'd0, release_match[way]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_write        <= 1'b0;
      s3_respond      <= 1'b0;
      s3_lanes_write  <= 1'b0;
      s3_filter_write <= 1'b0;
      capture         <= 1'b0;
      push            <= 1'b0;
      up_occ_inc      <= 1'b0;
      up_occ_dec      <= 3'd0;
    end else begin
      s3_write        <= write_load;
      s3_respond      <= read_hit || read_zero || install_op;
      s3_lanes_write  <= lanes_write;
      s3_filter_write <= spill || (release_op && s2_last);
      capture         <= spill;
      push            <= spill || fill_allocate || (release_op && s2_last);
      up_occ_inc      <= read_zero || write_allocate || (install_op && !install_was_valid);
      if (release_op) begin
        up_occ_dec <= released;
      end else begin
        up_occ_dec <= {2'd0, allocate && victim_valid};
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_address       <= {read_way, s2_set};
    s3_lanes         <= written_lanes;
    s3_take          <= take;
    s3_tag           <= s2_install ? entry_tag : s2_tag;
    capture_index    <= spill_index;
    push_spill       <= spill;
    push_fill        <= fill_allocate;
    push_done        <= release_op && s2_last;
    push_spill_index <= spill_index;
    push_fill_index  <= fill_index;
    s3_lanes_value   <= lanes_value;
    s3_filter_index  <= release_op ? s2_address[41:32] : victim_address[41:32];
    up_occ_inc_space <= s2_address[41:40];
    up_occ_dec_space <= release_op ? s2_address[41:40] : victim_address[41:40];
  end

endmodule
