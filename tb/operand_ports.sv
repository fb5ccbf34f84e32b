`timescale 1ns/1ps

package operand_ports_pkg;
  import pool_ref_pkg::*;

  localparam int BANKS = 8;
  localparam int HIT_LIMIT = 6;

  typedef struct {
    line_addr_t  address;
    logic [15:0] mask;
    line_data_t  data;
    longint      not_before;           // first cycle in which it may be offered
  } op_t;

  // Request queues, drivers and read checks of the eight operand slices. The module copies the
  // current request of each bank onto the ports and hands back the readies and responses.
  class OperandPorts;
    PoolRef      model;
    Residency    residency;
    int          bank_override[line_addr_t];
    int unsigned gap_percent;          // chance of an idle cycle before a request

    op_t         read_queue[BANKS][$];
    op_t         write_queue[BANKS][$];
    op_t         read_now[BANKS];
    op_t         write_now[BANKS];
    bit          read_loaded[BANKS];
    bit          write_loaded[BANKS];
    bit          read_taken[BANKS];
    bit          write_taken[BANKS];
    logic [5:0]  read_tag[BANKS];
    int          free_tags[BANKS][$];
    ReadExpect   pending[BANKS][64];
    bit          tag_busy[BANKS][64];
    int          in_flight;
    longint      now;                  // cycle of the coming rising edge, set by the module

    // STATISTICS
    longint      accepted_reads;
    longint      accepted_writes;
    longint      hit_reads;
    longint      miss_reads;
    longint      unresident_reads;
    int          longest_hit;
    int          longest_miss_of[BANKS];
    longint      same_cycle_pairs;
    longint      back_to_back_pairs;
    line_addr_t  last_write_address[BANKS];
    longint      last_write_cycle[BANKS];
    longint      last_read_accept_cycle[BANKS];
    longint      first_accept_cycle;
    bit          record_returns;
    line_addr_t  returned[BANKS][$];
    longint      accepted_of[BANKS];
    bit          log_accepts;
    longint      read_accept_log[BANKS][$];
    longint      write_accept_log[BANKS][$];
    longint      response_cycle_of[line_addr_t];
    bit          tracing;              // +trace=ADDRESS prints every request to one line
    line_addr_t  trace_address;

    function new();
      model = new();
      residency = new();
      gap_percent = 0;
      in_flight = 0;
      accepted_reads = 0;
      accepted_writes = 0;
      hit_reads = 0;
      miss_reads = 0;
      unresident_reads = 0;
      longest_hit = 0;
      same_cycle_pairs = 0;
      back_to_back_pairs = 0;
      first_accept_cycle = -1;
      record_returns = 0;
      log_accepts = 0;
      now = 0;
      tracing = $value$plusargs("trace=%h", trace_address);
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int tag = 0; tag < 64; tag++) free_tags[bank].push_back(tag);
        read_loaded[bank] = 0;
        write_loaded[bank] = 0;
        read_taken[bank] = 0;
        write_taken[bank] = 0;
        longest_miss_of[bank] = 0;
        last_write_cycle[bank] = -10;
        last_read_accept_cycle[bank] = -1;
        accepted_of[bank] = 0;
      end
    endfunction

    // QUEUES

    function int bank_for(line_addr_t address);
      if (bank_override.exists(address)) return bank_override[address];
      return int'(address[2:0]);
    endfunction

    function void write_line(line_addr_t address, logic [15:0] mask, line_data_t data, longint at = 0);
      op_t op;
      op.address = address;
      op.mask = mask;
      op.data = data;
      op.not_before = at;
      write_queue[bank_for(address)].push_back(op);
    endfunction

    function void read_line(line_addr_t address, longint at = 0);
      op_t op;
      op.address = address;
      op.mask = 0;
      op.data = 0;
      op.not_before = at;
      read_queue[bank_for(address)].push_back(op);
    endfunction

    function void clear_accept_log();
      for (int bank = 0; bank < BANKS; bank++) begin
        read_accept_log[bank].delete();
        write_accept_log[bank].delete();
      end
    endfunction

    function longint accepted_total();
      longint total;
      total = 0;
      for (int bank = 0; bank < BANKS; bank++) total += accepted_of[bank];
      return total;
    endfunction

    function void clear_queues();
      for (int bank = 0; bank < BANKS; bank++) begin
        read_queue[bank].delete();
        write_queue[bank].delete();
      end
    endfunction

    function bit queues_empty();
      for (int bank = 0; bank < BANKS; bank++) begin
        if (read_queue[bank].size() != 0 || write_queue[bank].size() != 0) return 0;
        if (read_loaded[bank] || write_loaded[bank]) return 0;
      end
      return 1;
    endfunction

    // DRIVERS

    // Readies come from registers, so the value seen at the falling edge holds until the rising edge.
    function void drive(int bank, logic read_ready, logic write_ready);
      if (write_ready === 1'b1) residency.write_port_ready(bank, now);
      if (read_taken[bank]) read_loaded[bank] = 0;
      if (write_taken[bank]) write_loaded[bank] = 0;

      if (!read_loaded[bank] && read_queue[bank].size() != 0 && free_tags[bank].size() != 0 &&
          read_queue[bank][0].not_before <= now && !random_percent(gap_percent)) begin
        int pick;
        pick = random_below(free_tags[bank].size());
        read_tag[bank] = free_tags[bank][pick];
        free_tags[bank].delete(pick);
        tag_busy[bank][read_tag[bank]] = 1;
        in_flight++;
        read_now[bank] = read_queue[bank].pop_front();
        read_loaded[bank] = 1;
      end
      if (!write_loaded[bank] && write_queue[bank].size() != 0 && write_queue[bank][0].not_before <= now &&
          !random_percent(gap_percent)) begin
        write_now[bank] = write_queue[bank].pop_front();
        write_loaded[bank] = 1;
      end

      read_taken[bank] = read_loaded[bank] && read_ready === 1'b1;
      write_taken[bank] = write_loaded[bank] && write_ready === 1'b1;
    endfunction

    // Reads see the writes of earlier cycles. A write of the same cycle to the same line may go either way.
    function void accept(longint cycle);
      bit any;
      any = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (read_taken[bank]) begin
          line_addr_t address;
          bit same;
          ReadExpect expected;
          address = read_now[bank].address;
          same = write_taken[bank] && write_now[bank].address == address;
          if (same) same_cycle_pairs++;
          if (last_write_address[bank] == address && last_write_cycle[bank] == cycle - 1) back_to_back_pairs++;
          expected = model.expect_read(address, cycle, same, write_now[bank].mask, write_now[bank].data);
          expected.hit = residency.resident(bank, address, cycle) && !model.is_releasing(address);
          if (!expected.hit) unresident_reads++;
          residency.read_accepted(address, expected.hit);
          pending[bank][read_tag[bank]] = expected;
          if (tracing && address == trace_address)
            $display("trace: cycle %0d bank %0d read tag %0d%s", cycle, bank, read_tag[bank], expected.hit ? " (hit)" : "");
          last_read_accept_cycle[bank] = cycle;
          accepted_of[bank]++;
          if (log_accepts) read_accept_log[bank].push_back(cycle);
          residency.touch(bank, address, cycle, 0);
          accepted_reads++;
          any = 1;
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (write_taken[bank]) begin
          if (tracing && write_now[bank].address == trace_address)
            $display("trace: cycle %0d bank %0d write mask %04h data %h", cycle, bank, write_now[bank].mask, write_now[bank].data);
          model.write(write_now[bank].address, write_now[bank].mask, write_now[bank].data);
          residency.write_accepted(write_now[bank].address, cycle,
                                   residency.resident(bank, write_now[bank].address, cycle) &&
                                   !model.is_releasing(write_now[bank].address));
          residency.touch(bank, write_now[bank].address, cycle, write_now[bank].mask == 16'hffff);
          last_write_address[bank] = write_now[bank].address;
          last_write_cycle[bank] = cycle;
          accepted_of[bank]++;
          if (log_accepts) write_accept_log[bank].push_back(cycle);
          accepted_writes++;
          any = 1;
        end
      end
      if (any && first_accept_cycle < 0) first_accept_cycle = cycle;
    endfunction

    // READ RESPONSES

    function void free_tag(int bank, int tag);
      tag_busy[bank][tag] = 0;
      free_tags[bank].push_back(tag);
      in_flight--;
    endfunction

    function void check_response(int bank, logic [5:0] tag, line_data_t got, longint cycle);
      ReadExpect expected;
      int latency;
      if ($isunknown(tag) || !tag_busy[bank][tag]) begin
        fail($sformatf("bank %0d response with tag %0h that is not outstanding", bank, tag));
        return;
      end
      if (read_loaded[bank] && read_tag[bank] == tag && !read_taken[bank]) begin
        fail($sformatf("bank %0d response with tag %0h before its request was taken", bank, tag));
        return;
      end
      expected = pending[bank][tag];
      if (tracing && expected.address == trace_address)
        $display("trace: cycle %0d bank %0d response tag %0d data %h", cycle, bank, tag, got);
      free_tag(bank, tag);
      latency = int'(cycle - expected.accept_cycle);
      if (!expected.accepts(got)) begin
        fail($sformatf("bank %0d read of %s accepted in cycle %0d:%s", bank, describe(expected.address),
                       expected.accept_cycle, expected.difference(got)));
      end
      if (expected.hit) begin
        hit_reads++;
        if (latency > longest_hit) longest_hit = latency;
        if (latency > HIT_LIMIT) begin
          fail($sformatf("bank %0d read hit of %s accepted in cycle %0d took %0d cycles", bank,
                         describe(expected.address), expected.accept_cycle, latency));
        end else if (latency < 4 || latency > 5) begin
          fail($sformatf("bank %0d read hit of %s accepted in cycle %0d returned after %0d cycles, not 4 or 5", bank,
                         describe(expected.address), expected.accept_cycle, latency));
        end
      end else begin
        miss_reads++;
        if (latency > longest_miss_of[bank]) longest_miss_of[bank] = latency;
      end
      residency.read_returned(expected.address, expected.accept_cycle, expected.hit);
      response_cycle_of[expected.address] = cycle;
      if (record_returns) returned[bank].push_back(expected.address);
    endfunction

    // RESET

    // A clk reset drops every read in flight. Requests already on the ports stay there.
    function void forget_on_reset();
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int tag = 0; tag < 64; tag++)
          if (tag_busy[bank][tag] && !(read_loaded[bank] && read_tag[bank] == tag)) free_tag(bank, tag);
        read_taken[bank] = 0;
        write_taken[bank] = 0;
        returned[bank].delete();
        last_write_cycle[bank] = -10;
      end
      model.clear();
      residency.clear();
      first_accept_cycle = -1;
    endfunction

    // RELEASE

    function void release_begin(logic [1:0] space, logic [7:0] owner);
      model.release_begin(space, owner);
    endfunction

    function void release_end(logic [1:0] space, logic [7:0] owner);
      residency.release_end({space, owner}, model.touched);
      model.release_end(space, owner);
    endfunction
  endclass

endpackage
