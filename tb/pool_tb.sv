`timescale 1ns/1ps

module pool_tb;
  import pool_ref_pkg::*;
  import operand_ports_pkg::*;

  localparam logic [31:0] REG_ID         = 32'h00;
  localparam logic [31:0] REG_STATUS     = 32'h04;
  localparam logic [31:0] REG_RELEASE    = 32'h08;
  localparam logic [31:0] REG_THRESHOLD0 = 32'h10;
  localparam logic [31:0] REG_OCCUPANCY0 = 32'h20;
  localparam logic [31:0] ID_VALUE       = 32'h4152_4601;
  localparam logic [31:0] THRESHOLD_RESET = 32'd1024;

  localparam logic [31:0] STATUS_DONE  = 32'h2;
  localparam logic [31:0] STATUS_READY = 32'h4;

  // CLOCKS AND RESETS

  real    clk_period_ns = 0.943;
  logic   clk = 0;
  logic   hclk = 0;
  // rst_n starts high and start_up drives it low at time 0, so that the reset is an event:
  // a flop with an asynchronous clear is then cleared before the first clock edge, as in
  // silicon, where the clear acts on the level. Started low, the clear waited for the first
  // edge, and an assertion sampled at that edge saw random start values (gate-level runs of
  // the top, seed 3).
  logic   rst_n = 1;
  logic   hresetn = 0;
  longint cycle = 0;

  initial begin
    real high_time;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_time = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - high_time) clk = 1;
      #(high_time) clk = 0;
    end
  end

  // hclk starts at an odd offset so that the two clocks drift through every phase.
  initial begin
    #0.3137;
    forever #1.0 hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN PORTS

  logic [BANKS-1:0]      rd_req_valid;
  logic [BANKS-1:0]      rd_req_ready;
  logic [2*BANKS-1:0]    rd_req_space;
  logic [8*BANKS-1:0]    rd_req_owner;
  logic [32*BANKS-1:0]   rd_req_line;
  logic [6*BANKS-1:0]    rd_req_tag;
  logic [BANKS-1:0]      rd_rsp_valid;
  logic [6*BANKS-1:0]    rd_rsp_tag;
  logic [512*BANKS-1:0]  rd_rsp_data;

  logic [BANKS-1:0]      wr_req_valid;
  logic [BANKS-1:0]      wr_req_ready;
  logic [2*BANKS-1:0]    wr_req_space;
  logic [8*BANKS-1:0]    wr_req_owner;
  logic [32*BANKS-1:0]   wr_req_line;
  logic [16*BANKS-1:0]   wr_req_mask;
  logic [512*BANKS-1:0]  wr_req_data;

  logic         nl_req_valid;
  logic         nl_req_ready;
  logic         nl_req_wr;
  logic [41:0]  nl_req_wr_addr;
  logic         nl_req_wr_beat;
  logic [7:0]   nl_req_wr_mask;
  logic [255:0] nl_req_wr_data;
  logic         nl_req_rd;
  logic [41:0]  nl_req_rd_addr;
  logic [4:0]   nl_req_rd_id;
  logic         nl_req_drop;
  logic [1:0]   nl_req_drop_space;
  logic [7:0]   nl_req_drop_owner;
  logic         nl_rsp_valid;
  logic         nl_rsp_ready;
  logic [4:0]   nl_rsp_id;
  logic         nl_rsp_beat;
  logic [255:0] nl_rsp_data;

  logic         hsel;
  logic [31:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic         hmastlock;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  logic         test_mode = 0;

  pool dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (1'b0),
    .test_mode         (test_mode),
    .scan_in           ('0),
    .scan_out          (),

    .rd_req_valid      (rd_req_valid),
    .rd_req_ready      (rd_req_ready),
    .rd_req_space      (rd_req_space),
    .rd_req_owner      (rd_req_owner),
    .rd_req_line       (rd_req_line),
    .rd_req_tag        (rd_req_tag),
    .rd_rsp_valid      (rd_rsp_valid),
    .rd_rsp_tag        (rd_rsp_tag),
    .rd_rsp_data       (rd_rsp_data),

    .wr_req_valid      (wr_req_valid),
    .wr_req_ready      (wr_req_ready),
    .wr_req_space      (wr_req_space),
    .wr_req_owner      (wr_req_owner),
    .wr_req_line       (wr_req_line),
    .wr_req_mask       (wr_req_mask),
    .wr_req_data       (wr_req_data),

    .nl_req_valid      (nl_req_valid),
    .nl_req_ready      (nl_req_ready),
    .nl_req_wr         (nl_req_wr),
    .nl_req_wr_addr    (nl_req_wr_addr),
    .nl_req_wr_beat    (nl_req_wr_beat),
    .nl_req_wr_mask    (nl_req_wr_mask),
    .nl_req_wr_data    (nl_req_wr_data),
    .nl_req_rd         (nl_req_rd),
    .nl_req_rd_addr    (nl_req_rd_addr),
    .nl_req_rd_id      (nl_req_rd_id),
    .nl_req_drop       (nl_req_drop),
    .nl_req_drop_space (nl_req_drop_space),
    .nl_req_drop_owner (nl_req_drop_owner),
    .nl_rsp_valid      (nl_rsp_valid),
    .nl_rsp_ready      (nl_rsp_ready),
    .nl_rsp_id         (nl_rsp_id),
    .nl_rsp_beat       (nl_rsp_beat),
    .nl_rsp_data       (nl_rsp_data),

    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hburst            (hburst),
    .hprot             (hprot),
    .hmastlock         (hmastlock),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata)
  );

  next_level nl (
    .clk               (clk),
    .rst_n             (rst_n),
    .nl_req_valid      (nl_req_valid),
    .nl_req_ready      (nl_req_ready),
    .nl_req_wr         (nl_req_wr),
    .nl_req_wr_addr    (nl_req_wr_addr),
    .nl_req_wr_beat    (nl_req_wr_beat),
    .nl_req_wr_mask    (nl_req_wr_mask),
    .nl_req_wr_data    (nl_req_wr_data),
    .nl_req_rd         (nl_req_rd),
    .nl_req_rd_addr    (nl_req_rd_addr),
    .nl_req_rd_id      (nl_req_rd_id),
    .nl_req_drop       (nl_req_drop),
    .nl_req_drop_space (nl_req_drop_space),
    .nl_req_drop_owner (nl_req_drop_owner),
    .nl_rsp_valid      (nl_rsp_valid),
    .nl_rsp_ready      (nl_rsp_ready),
    .nl_rsp_id         (nl_rsp_id),
    .nl_rsp_beat       (nl_rsp_beat),
    .nl_rsp_data       (nl_rsp_data)
  );

  ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // OPERAND PORTS

  OperandPorts ports = new();
  int          reset_edges = 0;
  longint      ready_rise_cycle = -1;
  bit          ready_seen = 0;

  function automatic logic [31:0] bank_line(int bank, int index);
    return (index << 3) | bank;
  endfunction

  function automatic void push_write(logic [1:0] space, logic [7:0] owner, logic [31:0] line,
                                     logic [15:0] mask, line_data_t data);
    ports.write_line(line_address(space, owner, line), mask, data);
  endfunction

  function automatic void push_read(logic [1:0] space, logic [7:0] owner, logic [31:0] line);
    ports.read_line(line_address(space, owner, line));
  endfunction

  function automatic logic [15:0] random_mask();
    case (random_below(4))
      0: return 16'hffff;
      1: return 16'hffff;
      2: return random32();
      default: return 16'h0001 << random_below(16);
    endcase
  endfunction

  function automatic bit pool_quiet();
    return ports.queues_empty() && ports.in_flight == 0 && nl.outstanding() == 0 && !nl_req_valid;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_writes_sent(int limit = 5000);
    int waited;
    waited = 0;
    while (!ports.queues_empty() && waited <= limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited > limit) fail("operand requests not accepted in time");
  endtask

  // all answered, next level idle
  task automatic wait_quiet(int limit = 5000);
    int waited;
    int still;
    waited = 0;
    still = 0;
    while (still < 40 && waited <= limit) begin
      @(negedge clk);
      still = pool_quiet() ? still + 1 : 0;
      waited++;
    end
    if (waited > limit)
      fail($sformatf("pool not quiet after %0d cycles (%0d reads, %0d fills outstanding)", limit,
                     ports.in_flight, nl.outstanding()));
  endtask

  task automatic wait_port_ready(int limit = 400);
    int waited;
    waited = 0;
    while ((rd_req_ready !== '1 || wr_req_ready !== '1) && waited <= limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited > limit) fail("operand readies not high after reset");
  endtask

  // Inputs change on the falling edge, so that no race arises with the design's gated clocks.
  always @(negedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1) ports.forget_on_reset();
      if (reset_edges > 1 && (rd_req_ready !== '0 || wr_req_ready !== '0) && cycle > 4)
        fail("operand ready high during clk reset");
      ready_seen = 0;
      ready_rise_cycle = -1;
    end else begin
      reset_edges = 0;
      if (!ready_seen && (rd_req_ready !== '0 || wr_req_ready !== '0)) begin
        ready_seen = 1;
        ready_rise_cycle = cycle;
      end
      if ($isunknown(rd_rsp_valid) && ready_seen) fail("rd_rsp_valid unknown");
      for (int bank = 0; bank < BANKS; bank++)
        if (rd_rsp_valid[bank] === 1'b1)
          ports.check_response(bank, rd_rsp_tag[6*bank +: 6], rd_rsp_data[512*bank +: 512], cycle);
    end

    ports.now = cycle;
    for (int bank = 0; bank < BANKS; bank++) begin
      ports.drive(bank, rst_n && rd_req_ready[bank], rst_n && wr_req_ready[bank]);
      rd_req_valid[bank] = ports.read_loaded[bank];
      rd_req_space[2*bank +: 2] = ports.read_now[bank].address[41:40];
      rd_req_owner[8*bank +: 8] = ports.read_now[bank].address[39:32];
      rd_req_line[32*bank +: 32] = ports.read_now[bank].address[31:0];
      rd_req_tag[6*bank +: 6] = ports.read_tag[bank];
      wr_req_valid[bank] = ports.write_loaded[bank];
      wr_req_space[2*bank +: 2] = ports.write_now[bank].address[41:40];
      wr_req_owner[8*bank +: 8] = ports.write_now[bank].address[39:32];
      wr_req_line[32*bank +: 32] = ports.write_now[bank].address[31:0];
      wr_req_mask[16*bank +: 16] = ports.write_now[bank].mask;
      wr_req_data[512*bank +: 512] = ports.write_now[bank].data;
    end
    if (rst_n) ports.accept(cycle);
  end

  initial begin
    rd_req_valid = 0;
    wr_req_valid = 0;
    rd_req_space = 0;
    rd_req_owner = 0;
    rd_req_line = 0;
    rd_req_tag = 0;
    wr_req_space = 0;
    wr_req_owner = 0;
    wr_req_line = 0;
    wr_req_mask = 0;
    wr_req_data = 0;
  end

  // RESETS AND REGISTERS

  task automatic clk_reset_pulse(int cycles);
    @(negedge clk);
    #0.1;
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    #0.2;
    rst_n = 1;
  endtask

  task automatic start_up();
    rst_n = 0;
    hresetn = 0;
    repeat (6) @(negedge hclk);
    hresetn = 1;
    repeat (4) @(negedge clk);
    #0.2;
    rst_n = 1;
    wait_port_ready();
  endtask

  task automatic read_status(output logic [31:0] value);
    ahb.read_ok(REG_STATUS, value);
  endtask

  task automatic release_start(logic [1:0] space, logic [7:0] owner, bit quiet);
    ports.release_begin(space, owner);
    $display("release of space %0d owner %0d starts in cycle %0d", space, owner, cycle);
    if (quiet) nl.expect_quiet(space, owner);
    ahb.write_ok(REG_RELEASE, {22'h0, space, owner});
  endtask

  // The model forgets the owner once STATUS shows the release ended.
  task automatic release_wait(logic [1:0] space, logic [7:0] owner, int limit = 3000);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > limit / 10) begin
        fail($sformatf("release of space %0d owner %0d still busy", space, owner));
        break;
      end
    end while (status[0]);
    if (!status[1]) fail($sformatf("STATUS 0x%0h after the release of space %0d owner %0d lacks DONE", status, space, owner));
    if (nl.drops({space, owner}) == 0) fail($sformatf("release of space %0d owner %0d sent no drop", space, owner));
    ports.release_end(space, owner);
    $display("release of space %0d owner %0d ended in cycle %0d", space, owner, cycle);
  endtask

  task automatic release_owner(logic [1:0] space, logic [7:0] owner, bit quiet, int limit = 3000);
    release_start(space, owner, quiet);
    release_wait(space, owner, limit);
  endtask

  // FINISH

  task automatic finish_run();
    wait_quiet();
    if (ports.in_flight != 0) fail($sformatf("%0d reads never answered", ports.in_flight));
    $display("reads %0d (%0d hits, %0d others), writes %0d, longest hit %0d cycles",
             ports.accepted_reads, ports.hit_reads, ports.miss_reads, ports.accepted_writes, ports.longest_hit);
    $display("next level: %0d fill reads, %0d spill beats, %0d drops", nl.total_fills, nl.total_spill_beats, nl.total_drops);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #20000;
    fail("watchdog: run did not finish in 20 us");
    $display("BENCH FAIL");
    $finish;
  end

  // TRAFFIC

  line_addr_t  traffic_lines[BANKS][$];
  bit          traffic_on = 0;
  int unsigned traffic_depth = 2;
  int unsigned traffic_read_percent = 100;
  int unsigned traffic_write_percent = 100;
  bit          traffic_full_masks = 0;

  // random requests
  task automatic random_traffic();
    while (traffic_on) begin
      @(negedge clk);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (traffic_lines[bank].size() == 0) continue;
        if (ports.read_queue[bank].size() < traffic_depth && random_percent(traffic_read_percent))
          ports.read_line(traffic_lines[bank][random_below(traffic_lines[bank].size())]);
        if (ports.write_queue[bank].size() < traffic_depth && random_percent(traffic_write_percent))
          ports.write_line(traffic_lines[bank][random_below(traffic_lines[bank].size())],
                     traffic_full_masks ? 16'hffff : random_mask(), random_line());
      end
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    fork
      random_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    @(negedge clk);
    for (int bank = 0; bank < BANKS; bank++) begin
      ports.read_queue[bank].delete();
      ports.write_queue[bank].delete();
    end
  endtask

  function automatic void clear_traffic_lines();
    for (int bank = 0; bank < BANKS; bank++) traffic_lines[bank].delete();
  endfunction

  // Lines of one owner that fall into one set of every bank
  function automatic logic [31:0] set_line(int bank, logic [7:0] owner, int set, int way);
    return bank_line(bank, (way << 5) | (set ^ owner[4:0]));
  endfunction

  // Five lines in one set: the fifth evicts the first, dirty, and sets the owner's filter bit.
  function automatic void spill_first_line(int bank, logic [1:0] space, logic [7:0] owner, int set);
    for (int way = 0; way < 5; way++) push_write(space, owner, set_line(bank, owner, set, way), 16'hffff, random_line());
  endfunction

  task automatic wait_fill_read(line_addr_t address, int limit = 300);
    int waited;
    waited = 0;
    while (!nl.fill_read_cycle.exists(address) && waited <= limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited > limit) fail($sformatf("no fill read of %s", describe(address)));
  endtask

  task automatic wait_answered(int limit, string what);
    int waited;
    waited = 0;
    while (ports.in_flight != 0 && waited <= limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited > limit) fail($sformatf("%s: %0d reads unanswered after %0d cycles", what, ports.in_flight, limit));
  endtask

  function automatic longint first_logged_accept();
    longint first;
    first = -1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (ports.read_accept_log[bank].size() != 0 && (first < 0 || ports.read_accept_log[bank][0] < first))
        first = ports.read_accept_log[bank][0];
      if (ports.write_accept_log[bank].size() != 0 && (first < 0 || ports.write_accept_log[bank][0] < first))
        first = ports.write_accept_log[bank][0];
    end
    return first;
  endfunction

  // HIT WORKLOAD

  task automatic test_workload();
    longint start_operations;
    longint start_unresident;
    int window;
    window = 1000;

    // four lines per set
    for (int index = 0; index < 128; index++)
      for (int bank = 0; bank < BANKS; bank++)
        push_write(0, 0, bank_line(bank, index), 16'hffff, random_line());
    wait_writes_sent();
    wait_cycles(20);

    clear_traffic_lines();
    for (int bank = 0; bank < BANKS; bank++)
      for (int index = 0; index < 128; index++)
        traffic_lines[bank].push_back(line_address(0, 0, bank_line(bank, index)));
    traffic_depth = 3;
    start_unresident = ports.unresident_reads;
    start_traffic();
    wait_cycles(100);

    $display("FIGURE workload_start_ns %0.1f", $realtime);
    start_operations = ports.accepted_reads + ports.accepted_writes;
    wait_cycles(window);
    $display("FIGURE hit_lines_per_kcycle %0d", (ports.accepted_reads + ports.accepted_writes - start_operations) * 1000 / window);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    stop_traffic();
    wait_quiet();

    if (ports.unresident_reads != start_unresident)
      fail($sformatf("%0d workload reads were not to resident lines", ports.unresident_reads - start_unresident));
    if (nl.total_fills != 0 || nl.total_spill_beats != 0)
      fail("the hit workload caused next-level traffic");
    $display("FIGURE read_hit_cycles %0d", ports.longest_hit);

    tie_order();
  endtask

  // A read and a write of two resident lines are offered together to an idle bank eight times. The
  // round-robin pointer turns at every such tie, so the read goes first at every other tie and
  // returns in c+4, and after the write in c+5 otherwise. A read taken alone between two ties must
  // leave the pointer where it was.
  task automatic tie_order();
    line_addr_t read_address[BANKS][8];
    int latency[8];
    longint start;

    ports.clear_accept_log();
    ports.log_accepts = 1;
    start = cycle + 4;
    for (int tie = 0; tie < 8; tie++)
      for (int bank = 0; bank < BANKS; bank++) begin
        read_address[bank][tie] = line_address(0, 0, bank_line(bank, 2 * tie));
        ports.response_cycle_of.delete(read_address[bank][tie]);
        ports.read_line(read_address[bank][tie], start + 12 * tie);
        ports.write_line(line_address(0, 0, bank_line(bank, 2 * tie + 1)), 16'hffff, random_line(), start + 12 * tie);
        ports.read_line(line_address(0, 0, bank_line(bank, 32 + tie)), start + 12 * tie + 6);
      end
    wait_quiet();
    ports.log_accepts = 0;

    for (int bank = 0; bank < BANKS; bank++) begin
      string text;
      if (ports.read_accept_log[bank].size() != 16 || ports.write_accept_log[bank].size() != 8) begin
        fail($sformatf("bank %0d: ties not taken as offered", bank));
        continue;
      end
      text = "";
      for (int tie = 0; tie < 8; tie++) begin
        if (ports.read_accept_log[bank][2 * tie] != start + 12 * tie || ports.write_accept_log[bank][tie] != start + 12 * tie)
          fail($sformatf("bank %0d: tie %0d not taken in cycle %0d", bank, tie, start + 12 * tie));
        if (ports.read_accept_log[bank][2 * tie + 1] != start + 12 * tie + 6)
          fail($sformatf("bank %0d: the read after tie %0d not taken in cycle %0d", bank, tie, start + 12 * tie + 6));
        latency[tie] = int'(ports.response_cycle_of[read_address[bank][tie]] - ports.read_accept_log[bank][2 * tie]);
        text = {text, $sformatf(" %0d", latency[tie])};
      end
      for (int tie = 1; tie < 8; tie++)
        if (latency[tie] == latency[tie - 1]) begin
          fail($sformatf("bank %0d: read latencies at successive ties%s do not alternate", bank, text));
          break;
        end
    end
  endtask

  // MISS WORKLOAD

  bit streaming = 0;
  localparam int SHARE_WINDOW = 400;

  // Each bank reads 160 lines over 32 sets in turn, so every read misses, and writes each line 16 reads
  // after it came back, so that its victim is dirty when it is evicted 128 reads later.
  task automatic miss_stream(logic [1:0] space, logic [7:0] owner);
    longint next_read[BANKS];
    line_addr_t delayed[BANKS][$];
    longint delayed_at[BANKS][$];
    for (int bank = 0; bank < BANKS; bank++) next_read[bank] = 0;
    while (streaming) begin
      @(negedge clk);
      for (int bank = 0; bank < BANKS; bank++) begin
        while (ports.read_queue[bank].size() < 2) begin
          push_read(space, owner, bank_line(bank, int'(next_read[bank] % 160)));
          next_read[bank]++;
        end
        while (ports.returned[bank].size() != 0) begin
          delayed[bank].push_back(ports.returned[bank].pop_front());
          delayed_at[bank].push_back(next_read[bank]);
        end
        while (delayed[bank].size() != 0 && delayed_at[bank][0] + 16 <= next_read[bank]) begin
          ports.write_line(delayed[bank].pop_front(), 16'hffff, random_line());
          void'(delayed_at[bank].pop_front());
        end
      end
    end
  endtask

  task automatic test_misses();
    nl.latency = 16;
    nl.interleave = 0;

    for (int index = 0; index < 160; index++)
      for (int bank = 0; bank < BANKS; bank++)
        push_write(1, 1, bank_line(bank, index), 16'hffff, random_line());
    wait_writes_sent();

    ports.record_returns = 1;
    streaming = 1;
    fork
      miss_stream(1, 1);
    join_none
    wait_cycles(400);

    nl.open_window();
    wait_cycles(1000);
    nl.window_open = 0;
    $display("FIGURE fill_lines_per_kcycle %0d", nl.window_fills);
    $display("FIGURE spill_lines_per_kcycle %0d", nl.window_spill_beats / 2);
    if (nl.window_bare_beats != 0)
      fail($sformatf("throughput: %0d request beats without spill data in the miss window", nl.window_bare_beats));
    $display("request channel in the window: %0d idle cycles, %0d spill beats without a fill read, %0d response beats",
             nl.window_idle_cycles, nl.window_spill_only_beats, nl.window_response_beats);

    streaming = 0;
    stop_traffic();
    ports.record_returns = 0;
    wait_quiet();
    $display("longest read miss: bank 0 %0d cycles, bank 7 %0d cycles", ports.longest_miss_of[0], ports.longest_miss_of[7]);

    // write misses that evict dirty lines keep every bank's message queue full
    fork
      begin
        int index;
        index = 0;
        streaming = 1;
        while (streaming) begin
          @(negedge clk);
          for (int bank = 0; bank < BANKS; bank++)
            if (ports.write_queue[bank].size() < 2) push_write(1, 1, bank_line(bank, 160 + index), 16'hffff, random_line());
          index++;
        end
      end
    join_none
    wait_cycles(100);
    nl.open_window();
    wait_cycles(SHARE_WINDOW);
    nl.window_open = 0;
    streaming = 0;
    check_station_shares();
    stop_traffic();
    wait_quiet();
  endtask

  // Every bank has spill beats waiting here. The credits keep the shares from being an eighth each, so
  // the check is against starvation: no bank may send fewer than half an eighth of the beats.
  function automatic void check_station_shares();
    string text;
    int share;
    int least;
    text = "";
    least = nl.window_spill_beats;
    for (int bank = 0; bank < BANKS; bank++) begin
      share = nl.window_spill_beats_of[bank];
      text = {text, $sformatf(" %0d", share)};
      if (share < least) least = share;
    end
    $display("spill beats by bank in the window:%s", text);
    if (2 * least * BANKS < nl.window_spill_beats)
      fail($sformatf("station shares: spill beats by bank%s, one below half of an eighth of %0d", text,
                     nl.window_spill_beats));
  endfunction

  // COPY

  task automatic test_copy();
    longint read_step[BANKS];
    longint write_step[BANKS];
    int fills;
    int spills;
    bit ramped;
    nl.latency = 16;
    nl.interleave = 0;

    // one spill per bank
    for (int index = 0; index < 129; index++)
      for (int bank = 0; bank < BANKS; bank++)
        push_write(2, 10, bank_line(bank, index), 16'hffff, random_line());
    wait_writes_sent();
    wait_cycles(100);

    // copy 16 sets apart
    for (int bank = 0; bank < BANKS; bank++) begin
      read_step[bank] = 0;
      write_step[bank] = 0;
    end
    ramped = 0;
    fork
      while (!ramped || nl.window_open) begin
        @(negedge clk);
        for (int bank = 0; bank < BANKS; bank++) begin
          if (ports.read_queue[bank].size() < 2 && read_step[bank] < write_step[bank] + 4) begin
            push_read(2, 10, bank_line(bank, 1024 + int'(read_step[bank])));
            read_step[bank]++;
          end
          if (ports.write_queue[bank].size() < 2 && write_step[bank] < read_step[bank] + 4) begin
            push_write(2, 10, bank_line(bank, 2048 + 16 + int'(write_step[bank])), 16'hffff, random_line());
            write_step[bank]++;
          end
        end
      end
      begin
        longint least;
        do begin
          @(negedge clk);
          least = read_step[0];
          for (int bank = 1; bank < BANKS; bank++) if (read_step[bank] < least) least = read_step[bank];
        end while (least < 80);
        nl.open_window();
        ramped = 1;
        wait_cycles(1000);
        nl.window_open = 0;
      end
    join

    fills = nl.window_fills;
    spills = nl.window_spill_beats / 2;
    $display("request channel in the window: %0d idle cycles, %0d spill beats without a fill read, %0d response beats",
             nl.window_idle_cycles, nl.window_spill_only_beats, nl.window_response_beats);
    $display("FIGURE copy_fill_lines_per_kcycle %0d", fills);
    $display("FIGURE copy_spill_lines_per_kcycle %0d", spills);
    if (nl.window_bare_beats != 0)
      fail($sformatf("throughput: %0d request beats without spill data in the copy window", nl.window_bare_beats));
    if (fills < 500)
      fail($sformatf("throughput: %0d fills per kcycle in the copy window, below 500", fills));
    wait_quiet();
  endtask

  // COPY WITH CLEAN READ VICTIMS

  // The reads of this copy use only sets 0 to 15 and its writes only sets 16 to 31 of every bank, so a
  // read miss finds only clean lines to evict and a write miss only dirty ones.
  localparam int         COPY_SETS = 16;
  localparam int         COPY_READ_SET = 0;      // first set of the reads
  localparam int         COPY_WRITE_SET = 16;    // first set of the writes
  localparam logic [7:0] COPY_OWNER = 12;

  function automatic line_addr_t copy_line(int bank, bit write, longint step);
    int set;
    int way;
    set = (write ? COPY_WRITE_SET : COPY_READ_SET) + int'(step % COPY_SETS);
    way = (write ? 'h100 : 'h200) + int'(step / COPY_SETS);
    return line_address(2, COPY_OWNER, set_line(bank, COPY_OWNER, set, way));
  endfunction

  task automatic test_copy_clean();
    longint     read_step[BANKS];
    longint     write_step[BANKS];
    longint     first_step;
    longint     copy_start;
    int unsigned start_beats;
    line_addr_t copied_reads[$];
    int         reads_of[BANKS][32];
    int         writes_of[BANKS][32];
    int         spills_of[BANKS][32];
    int         fills;
    int         spills;
    int         spilled_lines;
    int         unfilled_reads;
    int         dirty_read_victims;
    int         clean_write_victims;
    int         shared_reads;
    int         shared_writes;
    int         explained_spills;
    bit         ramped;
    nl.latency = 16;
    nl.interleave = 0;

    // write sets full of dirty lines, one spill per bank
    for (int step = 0; step <= 4 * COPY_SETS; step++)
      for (int bank = 0; bank < BANKS; bank++)
        ports.write_line(copy_line(bank, 1, step), 16'hffff, random_line());
    wait_quiet();

    // read sets full of clean lines
    for (int step = 0; step < 4 * COPY_SETS; step++)
      for (int bank = 0; bank < BANKS; bank++)
        ports.read_line(copy_line(bank, 0, step));
    wait_quiet();

    // copy
    for (int bank = 0; bank < BANKS; bank++) begin
      read_step[bank] = 4 * COPY_SETS;
      write_step[bank] = 4 * COPY_SETS + 1;
      for (int set = 0; set < 32; set++) begin
        reads_of[bank][set] = 0;
        writes_of[bank][set] = 0;
        spills_of[bank][set] = 0;
      end
    end
    first_step = 4 * COPY_SETS;
    copy_start = cycle;
    start_beats = nl.spill_beats({2'd2, COPY_OWNER});
    ramped = 0;
    fork
      while (!ramped || nl.window_open) begin
        line_addr_t address;
        @(negedge clk);
        for (int bank = 0; bank < BANKS; bank++) begin
          if (ports.read_queue[bank].size() < 2 && read_step[bank] < write_step[bank] + 4) begin
            address = copy_line(bank, 0, read_step[bank]);
            ports.read_line(address);
            copied_reads.push_back(address);
            reads_of[bank][Residency::set_of(address)]++;
            read_step[bank]++;
          end
          if (ports.write_queue[bank].size() < 2 && write_step[bank] < read_step[bank] + 4) begin
            address = copy_line(bank, 1, write_step[bank]);
            ports.write_line(address, 16'hffff, random_line());
            writes_of[bank][Residency::set_of(address)]++;
            write_step[bank]++;
          end
        end
      end
      begin
        longint least;
        do begin
          @(negedge clk);
          least = read_step[0];
          for (int bank = 1; bank < BANKS; bank++) if (read_step[bank] < least) least = read_step[bank];
        end while (least < first_step + 80);
        nl.open_window();
        ramped = 1;
        wait_cycles(1000);
        nl.window_open = 0;
      end
    join

    fills = nl.window_fills;
    spills = nl.window_spill_beats / 2;
    $display("request channel in the window: %0d idle cycles, %0d spill beats without a fill read, %0d response beats",
             nl.window_idle_cycles, nl.window_spill_only_beats, nl.window_response_beats);
    $display("FIGURE copy_clean_fill_lines_per_kcycle %0d", fills);
    $display("FIGURE copy_clean_spill_lines_per_kcycle %0d", spills);
    if (nl.window_bare_beats != 0)
      fail($sformatf("throughput: %0d request beats without spill data in the clean copy window", nl.window_bare_beats));
    if (fills < 500)
      fail($sformatf("throughput: %0d fills per kcycle in the clean copy window, below 500", fills));
    wait_quiet();

    // VICTIMS OF THE COPY
    // A clean victim leaves no trace at the next level, so victims are counted by set after the drain,
    // over the whole copy with its window. In a set that only reads enter every spill is a dirty read
    // victim, and in a set that only writes enter every write without a spill had a clean or invalid
    // victim. Sets that both enter cannot be told apart, so they fail the run.
    unfilled_reads = 0;
    foreach (copied_reads[index])
      if (!nl.fill_reads_of.exists(copied_reads[index])) unfilled_reads++;

    spilled_lines = 0;
    foreach (nl.spill_beat0_cycle[address])
      if (slot_of(address) == {2'd2, COPY_OWNER} && nl.spill_beat0_cycle[address] >= copy_start) begin
        spills_of[int'(address[2:0])][Residency::set_of(address)]++;
        spilled_lines++;
      end

    dirty_read_victims = 0;
    clean_write_victims = 0;
    shared_reads = 0;
    shared_writes = 0;
    explained_spills = 0;
    for (int bank = 0; bank < BANKS; bank++)
      for (int set = 0; set < 32; set++) begin
        int reads;
        int writes;
        int dirty;
        reads = reads_of[bank][set];
        writes = writes_of[bank][set];
        dirty = spills_of[bank][set];
        if (reads != 0 && writes != 0) begin
          shared_reads += reads;
          shared_writes += writes;
          explained_spills += (dirty < reads + writes) ? dirty : reads + writes;
        end else if (reads != 0) begin
          dirty_read_victims += (dirty < reads) ? dirty : reads;
          explained_spills += (dirty < reads) ? dirty : reads;
        end else if (writes != 0) begin
          clean_write_victims += (dirty < writes) ? writes - dirty : 0;
          explained_spills += (dirty < writes) ? dirty : writes;
        end
      end

    $display("copy victims from cycle %0d: %0d read misses with a dirty victim, %0d write misses with a clean victim, %0d spills",
             copy_start, dirty_read_victims, clean_write_victims, spilled_lines);
    if (2 * explained_spills != nl.spill_beats({2'd2, COPY_OWNER}) - start_beats)
      fail($sformatf("premise: %0d spill beats in the copy, of which %0d are single spills of victims in the sets of its misses",
                     nl.spill_beats({2'd2, COPY_OWNER}) - start_beats, 2 * explained_spills));
    if (unfilled_reads != 0)
      fail($sformatf("premise: %0d of %0d copy reads took no fill read", unfilled_reads, copied_reads.size()));
    if (shared_reads != 0 || shared_writes != 0)
      fail($sformatf("premise: %0d reads and %0d writes of the copy went to sets that take both, whose victims cannot be told apart",
                     shared_reads, shared_writes));
    if (dirty_read_victims != 0)
      fail($sformatf("premise: %0d read misses of the copy evicted a dirty line", dirty_read_victims));
    if (clean_write_victims != 0)
      fail($sformatf("premise: %0d write misses of the copy evicted a clean or invalid line", clean_write_victims));
  endtask

  // WRITE WAITING FOR A SPILL ENTRY

  // With nl_req_ready held low, every bank evicts dirty lines of set 3 until a write miss waits
  // for a spill entry. The writes are offered four cycles apart, so that the waiting write is the
  // only operation in the replay queue. Behind it come read hits, read misses that install zero
  // lines, read misses that take fill entries, and a read and a write of the waiting write's
  // line. The reads must be taken while the write still waits, and the hits and zero lines must
  // come back in 4 or 5 cycles. The data are checked against the reference as usual.
  localparam int SPILL_WAIT_WRITES = 10;
  localparam int SPILL_WAIT_READS = 8;

  task automatic test_spill_wait();
    logic [7:0] dirty_owner;
    logic [7:0] clean_owner;
    line_addr_t evicting[BANKS][SPILL_WAIT_WRITES];
    line_addr_t waiting[BANKS];
    line_addr_t behind[BANKS][SPILL_WAIT_READS];
    bit         quick[SPILL_WAIT_READS] = '{1, 1, 1, 0, 1, 1, 0, 0};   // hits and zero lines
    longint     start;
    longint     offered;

    dirty_owner = 80;
    clean_owner = 81;
    nl.latency = 16;
    nl.interleave = 0;

    // resident lines of both owners
    for (int bank = 0; bank < BANKS; bank++)
      for (int way = 0; way < 4; way++) begin
        push_write(0, dirty_owner, set_line(bank, dirty_owner, 3, way), 16'hffff, random_line());
        push_write(1, clean_owner, set_line(bank, clean_owner, 9, way), 16'hffff, random_line());
      end
    wait_quiet();
    wait_cycles(20);

    // dirty victims until a write waits
    nl.hold_ready_low = 1;
    ports.clear_accept_log();
    ports.log_accepts = 1;
    start = cycle + 4;
    for (int bank = 0; bank < BANKS; bank++)
      for (int index = 0; index < SPILL_WAIT_WRITES; index++) begin
        evicting[bank][index] = line_address(0, dirty_owner, set_line(bank, dirty_owner, 3, 4 + index));
        ports.write_line(evicting[bank][index], 16'hffff, random_line(), start + 4 * index);
      end
    wait_cycles(4 * SPILL_WAIT_WRITES + 60);

    for (int bank = 0; bank < BANKS; bank++) begin
      int taken;
      taken = ports.write_accept_log[bank].size();
      if (taken == 0 || taken >= SPILL_WAIT_WRITES) begin
        fail($sformatf("bank %0d took %0d of %0d evicting writes with nl_req_ready low, so no write waits for a spill entry",
                       bank, taken, SPILL_WAIT_WRITES));
        waiting[bank] = evicting[bank][0];
      end else begin
        waiting[bank] = evicting[bank][taken - 1];
      end
    end

    // requests behind the waiting write
    offered = cycle + 2;
    ports.clear_accept_log();
    for (int bank = 0; bank < BANKS; bank++) begin
      behind[bank][0] = line_address(1, clean_owner, set_line(bank, clean_owner, 9, 0));
      behind[bank][1] = line_address(1, clean_owner, set_line(bank, clean_owner, 20, 0));
      behind[bank][2] = line_address(1, clean_owner, set_line(bank, clean_owner, 9, 1));
      behind[bank][3] = line_address(0, dirty_owner, set_line(bank, dirty_owner, 21, 0));
      behind[bank][4] = line_address(1, clean_owner, set_line(bank, clean_owner, 9, 2));
      behind[bank][5] = line_address(1, clean_owner, set_line(bank, clean_owner, 22, 0));
      behind[bank][6] = line_address(0, dirty_owner, set_line(bank, dirty_owner, 23, 0));
      behind[bank][7] = waiting[bank];
      for (int index = 0; index < SPILL_WAIT_READS; index++) ports.read_line(behind[bank][index], offered);
      ports.write_line(waiting[bank], 16'h0ff0, random_line(), offered);
    end
    wait_cycles(40);

    for (int bank = 0; bank < BANKS; bank++) begin
      int taken;
      taken = ports.read_accept_log[bank].size();
      if (taken != SPILL_WAIT_READS)
        fail($sformatf("bank %0d took %0d of %0d reads in 40 cycles behind a write that waits for a spill entry",
                       bank, taken, SPILL_WAIT_READS));
      for (int index = 0; index < taken; index++)
        if (quick[index] &&
            (!ports.response_cycle_of.exists(behind[bank][index]) ||
             ports.response_cycle_of[behind[bank][index]] > ports.read_accept_log[bank][index] + 5))
          fail($sformatf("bank %0d: the read of %s behind the waiting write did not return within 5 cycles", bank,
                         describe(behind[bank][index])));
      if (ports.response_cycle_of.exists(waiting[bank]) && ports.response_cycle_of[waiting[bank]] >= offered)
        fail($sformatf("bank %0d answered the read of %s while the write of that line still waited", bank,
                       describe(waiting[bank])));
    end

    nl.hold_ready_low = 0;
    ports.log_accepts = 0;
    wait_quiet();
    for (int bank = 0; bank < BANKS; bank++) ports.read_line(waiting[bank]);
    wait_quiet();
  endtask

  // HAZARDS

  task automatic test_hazards();
    nl.stall_percent = 30;
    nl.latency = 12;
    nl.latency_spread = 20;

    // same-line pairs
    for (int index = 0; index < 4; index++)
      for (int bank = 0; bank < BANKS; bank++)
        push_write(0, 2, bank_line(bank, index), 16'hffff, random_line());
    wait_writes_sent();
    for (int round = 0; round < 24; round++) begin
      line_addr_t address[BANKS];
      wait_writes_sent();
      wait_cycles(2);
      for (int bank = 0; bank < BANKS; bank++) begin
        address[bank] = line_address(0, 2, bank_line(bank, random_below(4)));
        ports.read_line(address[bank]);
        ports.write_line(address[bank], random_mask(), random_line());
      end
      @(negedge clk);
      for (int bank = 0; bank < BANKS; bank++) ports.read_line(address[bank]);
      @(negedge clk);
      for (int bank = 0; bank < BANKS; bank++) ports.write_line(address[bank], random_mask(), random_line());
      @(negedge clk);
      for (int bank = 0; bank < BANKS; bank++) ports.read_line(address[bank]);
    end
    wait_quiet();
    $display("same-cycle read and write pairs %0d, write then read in the next cycle %0d", ports.same_cycle_pairs, ports.back_to_back_pairs);
    if (ports.same_cycle_pairs < 100) fail("too few reads and writes of one line in one cycle");
    if (ports.back_to_back_pairs < 100) fail("too few reads right behind a write of the same line");

    // one set thrashed
    clear_traffic_lines();
    for (int bank = 0; bank < BANKS; bank++)
      for (int way = 0; way < 8; way++)
        traffic_lines[bank].push_back(line_address(1, 3, set_line(bank, 3, 5, way)));
    traffic_depth = 2;
    start_traffic();
    wait_cycles(500);
    stop_traffic();
    wait_quiet();

    // miss, write, read
    for (int way = 4; way < 8; way++)
      for (int bank = 0; bank < BANKS; bank++)
        push_write(1, 3, set_line(bank, 3, 5, way), 16'hffff, random_line());
    wait_quiet();
    for (int way = 0; way < 2; way++) begin
      @(negedge clk);
      for (int bank = 0; bank < BANKS; bank++) push_read(1, 3, set_line(bank, 3, 5, way));
      @(negedge clk);
      for (int bank = 0; bank < BANKS; bank++) push_write(1, 3, set_line(bank, 3, 5, way), 16'h0ff0, random_line());
      @(negedge clk);
      for (int bank = 0; bank < BANKS; bank++) push_read(1, 3, set_line(bank, 3, 5, way));
      wait_quiet();
    end

    // write miss, read, write
    @(negedge clk);
    for (int bank = 0; bank < BANKS; bank++) push_write(1, 3, set_line(bank, 3, 5, 2), 16'h00ff, random_line());
    @(negedge clk);
    for (int bank = 0; bank < BANKS; bank++) push_read(1, 3, set_line(bank, 3, 5, 2));
    @(negedge clk);
    for (int bank = 0; bank < BANKS; bank++) push_write(1, 3, set_line(bank, 3, 5, 2), 16'hf00f, random_line());
    wait_quiet();

    // write misses with fill entries busy
    for (int way = 0; way < 8; way++)
      for (int bank = 0; bank < BANKS; bank++)
        push_write(1, 3, set_line(bank, 3, 6, way), 16'hffff, random_line());
    wait_quiet();
    nl.latency = 100;
    nl.latency_spread = 0;
    for (int way = 0; way < 4; way++)
      for (int bank = 0; bank < BANKS; bank++)
        push_read(1, 3, set_line(bank, 3, 6, way));
    for (int index = 0; index < 8; index++)
      for (int bank = 0; bank < BANKS; bank++)
        push_write(1, 3, set_line(bank, 3, 8 + index, 1), random_mask(), random_line());
    for (int index = 0; index < 8; index++)
      for (int bank = 0; bank < BANKS; bank++)
        push_read(1, 3, set_line(bank, 3, 8 + index, 1));
    wait_quiet();
    nl.latency = 12;
    nl.latency_spread = 20;

    nl.stall_percent = 0;
    nl.latency_spread = 0;
    replay_queue_full(0, 70);
    refill_behind_spill(0, 71);
    install_wakes_replay(0, 72);
    fill_behind_spill(0, 73);
    fill_read_joins_waiting_beat(0, 74);
    station_turns(2, 4);
    nl.stall_percent = 30;
    nl.latency_spread = 20;

    // line in another bank
    ports.bank_override[line_address(0, 9, 32'h4005)] = 6;
    nl.bank_override[line_address(0, 9, 32'h4005)] = 6;
    push_write(0, 9, 32'h4005, 16'hffff, random_line());
    push_read(0, 9, 32'h4005);
    push_write(0, 9, 32'h4005, 16'h8001, random_line());
    push_read(0, 9, 32'h4005);
    wait_quiet();

    // The station case has filled every set, but the free-way cases need two free ways in their
    // sets and count OCCUPANCY0 from zero, so a short clk reset clears the pool first.
    nl.stall_percent = 0;
    clk_reset_pulse(3);
    wait_port_ready();
    free_way();
  endtask

  // PARKED OPERATIONS

  // Reads of one line in four cycles, the last with a write of it, behind a held fill. The four
  // park and fill the replay queue, so a fifth request must wait at the port until the install.
  task automatic replay_queue_full(logic [1:0] space, logic [7:0] owner);
    line_addr_t line[BANKS];
    line_addr_t other[BANKS];
    longint start;

    for (int bank = 0; bank < BANKS; bank++) spill_first_line(bank, space, owner, 11);
    wait_quiet();
    for (int bank = 0; bank < BANKS; bank++) begin
      line[bank] = line_address(space, owner, set_line(bank, owner, 11, 0));
      other[bank] = line_address(space, owner, set_line(bank, owner, 12, 0));
      if (!nl.spill_beat1_cycle.exists(line[bank])) fail($sformatf("%s was not spilled", describe(line[bank])));
      nl.hold_fill(line[bank]);
      ports.response_cycle_of.delete(line[bank]);
    end

    ports.clear_accept_log();
    ports.log_accepts = 1;
    start = cycle + 4;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int step = 0; step < 4; step++) ports.read_line(line[bank], start + step);
      ports.write_line(line[bank], random_mask(), random_line(), start + 3);
      ports.read_line(other[bank], start + 4);
    end
    wait_cycles(100);

    for (int bank = 0; bank < BANKS; bank++) begin
      if (ports.read_accept_log[bank].size() != 4 || ports.read_accept_log[bank][0] != start ||
          ports.read_accept_log[bank][3] != start + 3)
        fail($sformatf("bank %0d: %0d reads taken while its fill was held, first in cycle %0d, expected four from cycle %0d",
                       bank, ports.read_accept_log[bank].size(), ports.read_accept_log[bank][0], start));
      if (ports.write_accept_log[bank].size() != 1 || ports.write_accept_log[bank][0] != start + 3)
        fail($sformatf("bank %0d: the write was not taken with the fourth read", bank));
      if (!nl.fill_read_cycle.exists(line[bank])) fail($sformatf("bank %0d: no fill read of %s", bank, describe(line[bank])));
      if (ports.response_cycle_of.exists(line[bank])) fail($sformatf("bank %0d answered a read while its fill was held", bank));
    end
    nl.release_fills();
    wait_quiet();
    for (int bank = 0; bank < BANKS; bank++)
      if (ports.read_accept_log[bank].size() != 5 || ports.read_accept_log[bank][4] <= nl.fill_return_cycle[line[bank]])
        fail($sformatf("bank %0d: the request behind the full replay queue was taken before the fill returned", bank));
    ports.log_accepts = 0;

    for (int bank = 0; bank < BANKS; bank++) ports.read_line(line[bank]);
    wait_quiet();
  endtask

  // Line B is written in lanes 8 to 15 while its owner has spilled nothing, evicted while the
  // request channel is stalled, and read two cycles later. Its fill read must follow its spill. A read
  // one cycle after the evicting write would still wait in the port register when the victim is
  // chosen, and the bank then blocks B as a victim.
  task automatic refill_behind_spill(logic [1:0] space, logic [7:0] owner);
    line_addr_t line[BANKS];
    longint start;

    for (int bank = 0; bank < BANKS; bank++) begin
      line[bank] = line_address(space, owner, set_line(bank, owner, 14, 0));
      ports.write_line(line[bank], 16'hff00, random_line());
      for (int way = 1; way < 4; way++) push_write(space, owner, set_line(bank, owner, 14, way), 16'hffff, random_line());
    end
    wait_quiet();
    if (nl.spill_beats_of.exists({space, owner})) fail($sformatf("owner %0d spilled before its victim was chosen", owner));

    nl.hold_ready_low = 1;
    ports.clear_accept_log();
    ports.log_accepts = 1;
    start = cycle + 4;
    for (int bank = 0; bank < BANKS; bank++) begin
      ports.write_line(line_address(space, owner, set_line(bank, owner, 14, 4)), 16'hffff, random_line(), start);
      ports.read_line(line[bank], start + 2);
    end
    wait_cycles(60);
    for (int bank = 0; bank < BANKS; bank++)
      if (ports.write_accept_log[bank].size() != 1 || ports.write_accept_log[bank][0] != start ||
          ports.read_accept_log[bank].size() != 1 || ports.read_accept_log[bank][0] != start + 2)
        fail($sformatf("bank %0d: the evicting write and the read were not taken in cycles %0d and %0d", bank, start, start + 2));
    ports.log_accepts = 0;
    nl.hold_ready_low = 0;
    wait_quiet();

    for (int bank = 0; bank < BANKS; bank++) begin
      if (!nl.spill_beat1_cycle.exists(line[bank]))
        fail($sformatf("bank %0d: %s was not the victim", bank, describe(line[bank])));
      else if (!nl.fill_read_cycle.exists(line[bank]) || nl.fill_read_cycle[line[bank]] < nl.spill_beat1_cycle[line[bank]])
        fail($sformatf("bank %0d: the fill read of %s left before beat 1 of its spill", bank, describe(line[bank])));
    end
  endtask

  // A write miss with a dirty victim, then a read miss with a dirty victim in another set 1 to 6
  // cycles later, one bank at a time. The read's fill is pushed with its own spill while beat 1 of the
  // first spill is waiting in or leaving the bank's output register, and it may join that beat only
  // if the beat is not being taken.
  task automatic fill_behind_spill(logic [1:0] space, logic [7:0] owner);
    for (int bank = 0; bank < BANKS; bank++) spill_first_line(bank, space, owner, 25);
    wait_quiet();
    for (int gap = 1; gap <= 6; gap++) begin
      longint start;
      for (int way = 0; way < 4; way++)
        for (int bank = 0; bank < BANKS; bank++) begin
          push_write(space, owner, set_line(bank, owner, 18 + gap, way), 16'hffff, random_line());
          push_write(space, owner, set_line(bank, owner, 25 + gap, way), 16'hffff, random_line());
        end
      wait_quiet();
      start = cycle + 4;
      for (int bank = 0; bank < BANKS; bank++) begin
        ports.write_line(line_address(space, owner, set_line(bank, owner, 18 + gap, 4)), 16'hffff, random_line(),
                         start + 16 * bank);
        ports.read_line(line_address(space, owner, set_line(bank, owner, 25 + gap, 4)), start + 16 * bank + gap);
      end
      wait_quiet();
    end
  endtask

  // With nl_req_ready held low, the request register and the skid register behind it take one
  // beat each, and the bank's two credits bring two more into the arbiter's input slice. The fifth
  // beat, beat 0 of the third spill, then waits in the bank's output register, and a fill read pushed
  // meanwhile must join it. One bank at a time, because the banks would share those places. Sets 4,
  // 7, 17 and 18 are still empty in this run, so every write fills an invalid way and the ages are
  // those of the writes.
  task automatic fill_read_joins_waiting_beat(logic [1:0] space, logic [7:0] owner);
    int spill_sets[3] = '{4, 7, 18};

    foreach (spill_sets[index])
      for (int way = 0; way < 4; way++)
        for (int bank = 0; bank < BANKS; bank++)
          push_write(space, owner, set_line(bank, owner, spill_sets[index], way), 16'hffff, random_line());
    wait_quiet();

    for (int bank = 0; bank < BANKS; bank++) begin
      line_addr_t line;
      line_addr_t victim;
      line = line_address(space, owner, set_line(bank, owner, 17, 0));
      victim = line_address(space, owner, set_line(bank, owner, spill_sets[2], 0));
      nl.hold_ready_low = 1;
      foreach (spill_sets[index]) push_write(space, owner, set_line(bank, owner, spill_sets[index], 4), 16'hffff, random_line());
      wait_cycles(60);
      if (nl_req_valid !== 1'b1) fail($sformatf("bank %0d: nl_req_valid low with three spills waiting and nl_req_ready low", bank));
      ports.read_line(line);
      wait_cycles(30);
      nl.hold_ready_low = 0;
      wait_quiet();
      if (!nl.fill_read_cycle.exists(line) || !nl.spill_beat0_cycle.exists(victim))
        fail($sformatf("bank %0d: no fill read of %s or no spill of %s", bank, describe(line), describe(victim)));
      else if (nl.fill_read_cycle[line] != nl.spill_beat0_cycle[victim])
        fail($sformatf("bank %0d: fill read left in cycle %0d, not with beat 0 of the third spill in cycle %0d", bank,
                       nl.fill_read_cycle[line], nl.spill_beat0_cycle[victim]));
    end
  endtask

  // With nl_req_ready high in one cycle of four, the slices stay full, and a station often sees its
  // own bank and the station beyond it valid together when it has a free entry. Its counter must
  // then give its own bank a turn among the banks beyond it, so no bank may starve.
  task automatic station_turns(logic [1:0] space, logic [7:0] owner);
    streaming = 1;
    fork
      begin
        int index;
        index = 0;
        while (streaming) begin
          @(negedge clk);
          for (int bank = 0; bank < BANKS; bank++)
            if (ports.write_queue[bank].size() < 2) push_write(space, owner, bank_line(bank, index), 16'hffff, random_line());
          index++;
        end
      end
    join_none
    wait_cycles(200);
    nl.ready_period = 4;
    wait_cycles(100);
    nl.open_window();
    wait_cycles(4 * 128);
    nl.window_open = 0;
    nl.ready_period = 1;
    streaming = 0;
    check_station_shares();
    wait_quiet();
  endtask

  // A read parks behind the fill of its own line, and only the install can wake it.
  task automatic install_wakes_replay(logic [1:0] space, logic [7:0] owner);
    line_addr_t line[BANKS];
    longint start;
    longint released;

    for (int bank = 0; bank < BANKS; bank++) spill_first_line(bank, space, owner, 15);
    wait_quiet();
    for (int bank = 0; bank < BANKS; bank++) begin
      line[bank] = line_address(space, owner, set_line(bank, owner, 15, 0));
      nl.hold_fill(line[bank]);
    end
    ports.clear_accept_log();
    ports.log_accepts = 1;
    start = cycle + 4;
    for (int bank = 0; bank < BANKS; bank++) begin
      ports.read_line(line[bank], start);
      ports.read_line(line[bank], start + 1);
      ports.write_line(line_address(space, owner, set_line(bank, owner, 16, 0)), 16'hffff, random_line(), start + 8);
    end
    wait_cycles(60);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (ports.read_accept_log[bank].size() != 2 || ports.read_accept_log[bank][1] != start + 1)
        fail($sformatf("bank %0d: the two reads of one line were not taken in cycles %0d and %0d", bank, start, start + 1));
      if (ports.write_accept_log[bank].size() != 0) fail($sformatf("bank %0d took a write while a read was parked", bank));
    end

    nl.release_fills();
    released = cycle;
    wait_answered(80, "reads parked behind a fill");
    wait_quiet();
    for (int bank = 0; bank < BANKS; bank++)
      if (ports.write_accept_log[bank].size() != 1 || ports.write_accept_log[bank][0] <= released)
        fail($sformatf("bank %0d: the ports did not open again after the install", bank));
    ports.log_accepts = 0;
  endtask

  // VICTIM BESIDE A REPLAY

  // Set X of every bank holds the dirty lines A and B and two free ways. A read of C reserves one
  // free way for its fill, and a second operation that replays (a read or a write of C, or a read of
  // E while every fill entry is busy) is followed by a full write of D. When the replay is in S3 as D
  // chooses its victim, D must still take the last free way, so nothing of set X may be spilled
  // before the fills return.
  localparam logic [7:0] FREE_WAY_OWNER = 90;
  localparam int         FREE_WAY_FILTER_SET = 31;
  localparam int         FREE_WAY_GAP[BANKS] = '{0, 0, 1, 1, 1, 2, 2, 2};      // cycles from the second operation to D
  localparam int         FREE_WAY_SECOND[BANKS] = '{0, 2, 0, 2, 1, 0, 2, 1};   // read of C, write of C, read of E

  task automatic free_way();
    int lines;
    nl.latency = 40;
    nl.latency_spread = 0;

    // filter bit of the owner in every bank
    for (int bank = 0; bank < BANKS; bank++) spill_first_line(bank, 0, FREE_WAY_OWNER, FREE_WAY_FILTER_SET);
    wait_quiet();
    lines = 4 * BANKS;

    // Banks 0 and 1 meet a tie in both rounds, so that the read goes first at one of them.
    for (int round = 0; round < 2; round++) begin
      free_way_round(5 + round, 10 + 2 * round);
      for (int bank = 0; bank < BANKS; bank++) lines += FREE_WAY_SECOND[bank] == 2 ? 6 : 4;
    end
    check_occupancy(0, lines);
  endtask

  task automatic free_way_round(int set, int other_set);
    line_addr_t line[BANKS][5];   // A, B, C, D, E
    line_addr_t other[BANKS][2];
    longint     start;
    longint     second;

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < 5; way++)
        line[bank][way] = line_address(0, FREE_WAY_OWNER, set_line(bank, FREE_WAY_OWNER, set, way));
      for (int index = 0; index < 2; index++)
        other[bank][index] = line_address(0, FREE_WAY_OWNER, set_line(bank, FREE_WAY_OWNER, other_set + index, 0));
      ports.write_line(line[bank][0], 16'hffff, random_line());
      ports.write_line(line[bank][1], 16'hffff, random_line());
    end
    wait_quiet();

    // C reserves a way, the second operation replays, D follows it
    ports.clear_accept_log();
    ports.log_accepts = 1;
    start = cycle + 4;
    second = start + 6;
    for (int bank = 0; bank < BANKS; bank++) begin
      ports.read_line(line[bank][2], start);
      case (FREE_WAY_SECOND[bank])
        0: ports.read_line(line[bank][2], second);
        1: ports.write_line(line[bank][2], 16'h0ff0, random_line(), second);
        default: begin
          ports.read_line(other[bank][0], start + 1);
          ports.read_line(other[bank][1], start + 2);
          ports.read_line(line[bank][4], second);
        end
      endcase
      ports.write_line(line[bank][3], 16'hffff, random_line(), second + FREE_WAY_GAP[bank]);
    end
    wait_quiet();
    ports.log_accepts = 0;

    for (int bank = 0; bank < BANKS; bank++) begin
      longint expected_reads[$];
      longint expected_writes[$];
      longint returned;
      bit     taken;
      string  name;

      // accepted as offered
      expected_reads.push_back(start);
      if (FREE_WAY_SECOND[bank] == 2) begin
        expected_reads.push_back(start + 1);
        expected_reads.push_back(start + 2);
      end
      if (FREE_WAY_SECOND[bank] == 1) expected_writes.push_back(second);
      else expected_reads.push_back(second);
      expected_writes.push_back(second + FREE_WAY_GAP[bank]);
      taken = ports.read_accept_log[bank].size() == expected_reads.size() &&
              ports.write_accept_log[bank].size() == expected_writes.size();
      foreach (expected_reads[index])
        if (taken && ports.read_accept_log[bank][index] != expected_reads[index]) taken = 0;
      foreach (expected_writes[index])
        if (taken && ports.write_accept_log[bank][index] != expected_writes[index]) taken = 0;
      if (!taken) begin
        fail($sformatf("bank %0d: set %0d requests not taken as offered from cycle %0d", bank, set, start));
        continue;
      end

      // premises
      if (!nl.fill_read_cycle.exists(line[bank][2]) || nl.fill_read_cycle[line[bank][2]] < start) begin
        fail($sformatf("bank %0d: the read of %s sent no fill read", bank, describe(line[bank][2])));
        continue;
      end
      if (!nl.fill_return_cycle.exists(line[bank][2])) begin
        fail($sformatf("bank %0d: the fill of %s never returned", bank, describe(line[bank][2])));
        continue;
      end
      returned = nl.fill_return_cycle[line[bank][2]];
      if (FREE_WAY_SECOND[bank] == 2) begin
        for (int index = 0; index < 2; index++)
          if (!nl.fill_read_cycle.exists(other[bank][index]) || nl.fill_read_cycle[other[bank][index]] < start ||
              !nl.fill_return_cycle.exists(other[bank][index]))
            fail($sformatf("bank %0d: the read of %s sent no fill read", bank, describe(other[bank][index])));
          else if (nl.fill_return_cycle[other[bank][index]] < returned)
            returned = nl.fill_return_cycle[other[bank][index]];
        if (nl.fill_read_cycle.exists(line[bank][4]) && nl.fill_read_cycle[line[bank][4]] < returned)
          fail($sformatf("bank %0d: the read of %s found a free fill entry", bank, describe(line[bank][4])));
      end

      // The read of E needs a victim once a fill entry is free, so its bank is judged up to then.
      if (FREE_WAY_SECOND[bank] != 2) returned = cycle;
      for (int way = 0; way < 4; way++)
        if (nl.spill_beat0_cycle.exists(line[bank][way]) && nl.spill_beat0_cycle[line[bank][way]] >= start &&
            nl.spill_beat0_cycle[line[bank][way]] < returned) begin
          case (FREE_WAY_SECOND[bank])
            0: name = "read of C";
            1: name = "write of C";
            default: name = "read of E";
          endcase
          fail($sformatf("bank %0d: %s of set %0d spilled in cycle %0d, D written %0d cycles after the replaying %s",
                         bank, describe(line[bank][way]), set, nl.spill_beat0_cycle[line[bank][way]],
                         FREE_WAY_GAP[bank], name));
        end
    end

    // A, B, C and D are resident where E was not read, so these reads must hit.
    for (int bank = 0; bank < BANKS; bank++)
      for (int way = 0; way < (FREE_WAY_SECOND[bank] == 2 ? 5 : 4); way++) ports.read_line(line[bank][way]);
    wait_quiet();
  endtask

  // ZERO AND ALLOCATION

  task automatic test_zero();
    longint start_unresident;
    int fills_before;
    logic [31:0] spilled_owner_line[BANKS];

    // second pass hits
    for (int index = 0; index < 64; index++)
      for (int bank = 0; bank < BANKS; bank++)
        if (index % 2 == 0) push_read(2, 25, bank_line(bank, index));
        else push_write(2, 25, bank_line(bank, index), random_mask(), random_line());
    wait_quiet();
    wait_cycles(20);
    start_unresident = ports.unresident_reads;
    for (int index = 0; index < 64; index++)
      for (int bank = 0; bank < BANKS; bank++)
        push_read(2, 25, bank_line(bank, index));
    wait_quiet();
    if (ports.unresident_reads != start_unresident)
      fail($sformatf("%0d reads of the second pass were not counted as hits", ports.unresident_reads - start_unresident));
    if (nl.total_fills != 0 || nl.total_spill_beats != 0) fail("two passes over 64 lines reached the next level");

    // never-written lines
    for (int space = 0; space < 3; space++)
      for (int index = 0; index < 4; index++)
        for (int bank = 0; bank < BANKS; bank++)
          push_read(space, 20 + space, bank_line(bank, 200 + index));
    wait_quiet();
    if (nl.total_fills != 0) fail("never written lines were read from the next level");

    // first writes
    for (int bank = 0; bank < BANKS; bank++) begin
      push_write(0, 22, bank_line(bank, 300), 16'hffff, random_line());
      push_write(0, 22, bank_line(bank, 301), 16'h00f0, random_line());
      push_write(0, 22, bank_line(bank, 302), 16'h0000, random_line());
      push_write(0, 22, bank_line(bank, 303), 16'h8001, random_line());
    end
    wait_writes_sent();
    for (int bank = 0; bank < BANKS; bank++)
      for (int index = 300; index < 304; index++)
        push_read(0, 22, bank_line(bank, index));
    wait_quiet();

    // eight lines, eight banks
    for (int line = 'h1000; line < 'h1008; line++) push_write(1, 23, line, 16'hffff, random_line());
    wait_quiet();
    for (int line = 'h1000; line < 'h1008; line++) push_read(1, 23, line);
    wait_quiet();
    for (int bank = 1; bank < BANKS; bank++)
      if (ports.last_read_accept_cycle[bank] != ports.last_read_accept_cycle[0])
        fail($sformatf("bank %0d took its line of eight consecutive lines in cycle %0d, bank 0 in %0d", bank,
                       ports.last_read_accept_cycle[bank], ports.last_read_accept_cycle[0]));

    // partial write after a spill
    for (int way = 0; way < 5; way++)
      for (int bank = 0; bank < BANKS; bank++)
        push_write(0, 24, set_line(bank, 24, 9, way), 16'hffff, random_line());
    wait_quiet();
    if (nl.spill_beats({2'd0, 8'd24}) < 2 * BANKS) fail("owner 24 did not spill a line in every bank");
    for (int bank = 0; bank < BANKS; bank++) begin
      spilled_owner_line[bank] = set_line(bank, 24, 12, 0);
      push_write(0, 24, spilled_owner_line[bank], 16'h0f0f, random_line());
      push_write(0, 24, set_line(bank, 24, 13, 0), 16'hffff, random_line());
    end
    wait_quiet();
    for (int bank = 0; bank < BANKS; bank++) begin
      if (nl.fill_reads_of.exists(line_address(0, 24, spilled_owner_line[bank])))
        fail($sformatf("bank %0d: a first partial write of a spilled owner read the next level", bank));
    end
    fills_before = nl.total_fills;
    for (int bank = 0; bank < BANKS; bank++) push_read(0, 24, set_line(bank, 24, 13, 0));
    wait_quiet();
    if (nl.total_fills != fills_before) fail("a read of a fully written line read the next level");
    for (int bank = 0; bank < BANKS; bank++) push_read(0, 24, spilled_owner_line[bank]);
    wait_quiet();
    for (int way = 0; way < 5; way++)
      for (int bank = 0; bank < BANKS; bank++)
        push_read(0, 24, set_line(bank, 24, 9, way));
    wait_quiet();

    // from a clk reset, so that no filter bit is set
    clk_reset_pulse(6);
    wait_port_ready();
    never_written_sweep();
    lane_positions(1, 90);
    fill_entries(1, 90);
  endtask

  // The bench gives the next level a line and the model the same value, as if the line had been
  // written and spilled before.
  function automatic void preload_line(line_addr_t address, line_data_t data);
    nl.memory[address] = data;
    ports.model.store[address] = data;
  endfunction

  function automatic logic [15:0] partial_mask();
    logic [15:0] mask;
    mask = random32();
    if (mask == 16'hffff) mask[random_below(16)] = 1'b0;
    if (mask == 16'h0000) mask[random_below(16)] = 1'b1;
    return mask;
  endfunction

  // One never-written line of each of the 768 (space, owner) pairs in one set of every bank. No
  // filter bit is set after a clk reset, so every read returns zero and none reads the next level.
  task automatic never_written_sweep();
    int fills_before;
    fills_before = nl.total_fills;
    for (int slot = 0; slot < 768; slot++)
      for (int bank = 0; bank < BANKS; bank++)
        push_read(slot / 256, slot % 256, set_line(bank, slot % 256, 27, 0) | (random32() & 32'hffff_0000));
    wait_quiet();
    if (nl.total_fills != fills_before)
      fail($sformatf("%0d fill reads for never-written lines of unspilled owners", nl.total_fills - fills_before));
  endtask

  // After the owner spilled in every bank, 128 lines per bank, four in every set, are written with
  // their own partial masks, which allocates every line position without a fill read. Each is then
  // read, and its refill must merge the next level's lanes into exactly the lanes left unwritten.
  line_addr_t lane_lines[BANKS][$];

  task automatic lane_positions(logic [1:0] space, logic [7:0] owner);
    int fills_before;

    for (int bank = 0; bank < BANKS; bank++) spill_first_line(bank, space, owner, 0);
    wait_quiet();
    for (int bank = 0; bank < BANKS; bank++) lane_lines[bank].delete();
    for (int way = 0; way < 4; way++)
      for (int set = 0; set < 32; set++)
        for (int bank = 0; bank < BANKS; bank++) begin
          line_addr_t address;
          address = line_address(space, owner, set_line(bank, owner, set, way + 4) | (random32() & 32'hffff_0000));
          preload_line(address, random_line());
          lane_lines[bank].push_back(address);
        end

    fills_before = nl.total_fills;
    for (int index = 0; index < 128; index++)
      for (int bank = 0; bank < BANKS; bank++)
        ports.write_line(lane_lines[bank][index], partial_mask(), random_line());
    wait_quiet();
    if (nl.total_fills != fills_before)
      fail($sformatf("%0d fill reads for partial first writes of a spilled owner", nl.total_fills - fills_before));

    for (int index = 0; index < 128; index++)
      for (int bank = 0; bank < BANKS; bank++)
        ports.read_line(lane_lines[bank][index]);
    wait_quiet();
  endtask

  // Three reads of one bank take fill entries 0 to 2 behind held fills. In the first three rounds the
  // fills return one at a time, so each install finds S1 free and the read returns a fixed number of
  // cycles after its last fill beat, the same for every entry. In the last three a bank's three fills
  // return together, in random order and interleaved, while the bank takes writes that delay the
  // installs.
  task automatic fill_entries(logic [1:0] space, logic [7:0] owner);
    int latency_of[BANKS][$];

    for (int round = 0; round < 6; round++) begin
      line_addr_t line[BANKS][3];
      longint start;
      for (int bank = 0; bank < BANKS; bank++)
        for (int entry = 0; entry < 3; entry++) begin
          line[bank][entry] = line_address(space, owner, set_line(bank, owner, (5 * round + 11 * entry) % 32, 8 + round));
          preload_line(line[bank][entry], random_line());
          nl.hold_fill(line[bank][entry]);
        end
      start = cycle + 4;
      for (int bank = 0; bank < BANKS; bank++)
        for (int entry = 0; entry < 3; entry++) ports.read_line(line[bank][entry], start + entry);
      for (int bank = 0; bank < BANKS; bank++)
        for (int entry = 0; entry < 3; entry++) wait_fill_read(line[bank][entry]);

      if (round < 3) begin
        for (int step = 0; step < 3; step++) begin
          for (int bank = 0; bank < BANKS; bank++) nl.release_fill(line[bank][(step + round) % 3]);
          wait_cycles(20);
        end
      end else begin
        for (int bank = 0; bank < BANKS; bank++) begin
          for (int index = 0; index < 4; index++)
            ports.write_line(lane_lines[bank][random_below(128)], random_mask(), random_line());
          for (int entry = 0; entry < 3; entry++) nl.release_fill(line[bank][entry]);
          wait_cycles(10);
        end
      end
      wait_quiet();

      if (round < 3)
        for (int bank = 0; bank < BANKS; bank++)
          for (int entry = 0; entry < 3; entry++)
            latency_of[bank].push_back(int'(ports.response_cycle_of[line[bank][entry]] - nl.fill_return_cycle[line[bank][entry]]));
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      string text;
      bit equal;
      text = "";
      equal = 1;
      foreach (latency_of[bank][index]) begin
        text = {text, $sformatf(" %0d", latency_of[bank][index])};
        if (latency_of[bank][index] != latency_of[bank][0]) equal = 0;
      end
      if (!equal) fail($sformatf("bank %0d: cycles from the last fill beat to the response differ by entry:%s", bank, text));
      if (bank == 0 || bank == 7) $display("bank %0d: cycles from the last fill beat to the response:%s", bank, text);
    end
  endtask

  // RELEASE AND THRESHOLDS

  task automatic check_occupancy(int space, int expected);
    logic [31:0] value;
    wait_quiet();
    wait_cycles(20);
    ahb.read_ok(REG_OCCUPANCY0 + 4 * space, value);
    if (value !== expected) fail($sformatf("OCCUPANCY%0d reads %0d, expected %0d", space, value, expected));
  endtask

  task automatic test_release();
    logic [31:0] value;
    line_addr_t spilled;
    slot_t slot;

    // occupancy and a quiet release
    ahb.write_ok(REG_THRESHOLD0, 10);
    ahb.read_expect(REG_THRESHOLD0, 10);
    for (int index = 0; index < 3; index++)
      for (int bank = 0; bank < BANKS; bank++)
        push_write(0, 30, bank_line(bank, index), 16'hffff, random_line());
    for (int bank = 0; bank < BANKS; bank++) push_write(0, 31, bank_line(bank, 3), 16'h0f00, random_line());
    check_occupancy(0, 32);
    check_occupancy(1, 0);
    check_occupancy(2, 0);
    release_owner(0, 31, 1);
    nl.reopen(0, 31);
    check_occupancy(0, 24);

    // six lines in one set of every bank
    for (int way = 0; way < 6; way++)
      for (int bank = 0; bank < BANKS; bank++)
        push_write(0, 37, set_line(bank, 37, 10, way), 16'hffff, random_line());
    check_occupancy(0, 24 + 4 * BANKS);
    release_owner(0, 37, 1);
    nl.reopen(0, 37);
    check_occupancy(0, 24);

    // a line in every set of every bank
    for (int set = 0; set < 32; set++)
      for (int bank = 0; bank < BANKS; bank++)
        push_write(0, 38, set_line(bank, 38, set, 0), random_mask() | 16'h0001, random_line());
    check_occupancy(0, 24 + 32 * BANKS);
    release_owner(0, 38, 1);
    nl.reopen(0, 38);
    check_occupancy(0, 24);
    for (int set = 0; set < 32; set++)
      for (int bank = 0; bank < BANKS; bank++)
        push_read(0, 38, set_line(bank, 38, set, 0));
    check_occupancy(0, 24 + 32 * BANKS);
    release_owner(0, 38, 1);
    nl.reopen(0, 38);
    check_occupancy(0, 24);

    // spilled line and fill in flight
    for (int way = 0; way < 5; way++) push_write(2, 32, set_line(1, 32, 7, way), 16'hffff, random_line());
    wait_quiet();
    slot = {2'd2, 8'd32};
    if (nl.spill_beats(slot) != 2) fail("owner 32 did not spill exactly one line");
    nl.latency = 80;
    spilled = line_address(2, 32, set_line(1, 32, 7, 0));
    ports.read_line(spilled);
    while (!nl.fill_reads_of.exists(spilled)) @(negedge clk);
    release_owner(2, 32, 1);
    if (ports.in_flight != 0) fail("the read accepted before the release was not answered before DONE");
    if (nl.last_spill_cycle[slot] >= nl.drop_cycle[slot]) fail("drop of owner 32 before its spill");
    nl.latency = 16;
    for (int way = 0; way < 5; way++) push_read(2, 32, set_line(1, 32, 7, way));
    wait_quiet();
    nl.reopen(2, 32);

    // spill held back, RELEASE while busy
    for (int bank = 0; bank < BANKS; bank++) push_write(1, 34, bank_line(bank, 40), 16'hffff, random_line());
    wait_quiet();
    nl.hold_ready_low = 1;
    for (int way = 0; way < 5; way++) push_write(1, 33, set_line(0, 33, 2, way), 16'hffff, random_line());
    wait_writes_sent();
    wait_cycles(10);
    ports.release_begin(1, 33);
    nl.expect_quiet(1, 33);
    ahb.write_ok(REG_RELEASE, {22'h0, 2'd1, 8'd33});
    ahb.read_ok(REG_STATUS, value);
    if (value[1:0] != 2'b01) fail($sformatf("STATUS 0x%0h while the release waits on the next level", value));
    ahb.write_ok(REG_RELEASE, {22'h0, 2'd1, 8'd34});
    ahb.read_expect(REG_RELEASE, {22'h0, 2'd1, 8'd33});
    wait_cycles(80);
    if (nl.drops_of.exists({2'd1, 8'd33})) fail("drop sent while nl_req_ready was low");
    nl.hold_ready_low = 0;
    do ahb.read_ok(REG_STATUS, value); while (value[0]);
    if (!value[1]) fail("DONE not set after the release of owner 33");
    ports.release_end(1, 33);
    slot = {2'd1, 8'd33};
    if (nl.spill_beats(slot) != 2) fail($sformatf("owner 33 spilled %0d beats before its drop", nl.spill_beats(slot)));
    if (!nl.drop_cycle.exists(slot) || nl.last_spill_cycle[slot] >= nl.drop_cycle[slot]) fail("drop of owner 33 did not follow its spill");
    if (nl.drops_of.exists({2'd1, 8'd34})) fail("the RELEASE write while busy was not ignored");
    for (int way = 0; way < 5; way++) push_read(1, 33, set_line(0, 33, 2, way));
    for (int bank = 0; bank < BANKS; bank++) push_read(1, 34, bank_line(bank, 40));
    wait_quiet();
    nl.reopen(1, 33);

    release_during_refill(0, 62);
    release_race(1, 60);
    release_behind_replay(2, 63);

    // victims of flagged spaces
    for (int way = 0; way < 4; way++)
      push_write(way < 2 ? 1 : 2, 36, set_line(5, 36, 20, way), 16'hffff, random_line());
    wait_quiet();
    ahb.write_ok(REG_THRESHOLD0 + 8, 0);
    wait_cycles(30);
    push_write(1, 36, set_line(5, 36, 20, 4), 16'hffff, random_line());
    wait_quiet();
    if (nl.spill_beats({2'd2, 8'd36}) != 2 || nl.spill_beats_of.exists({2'd1, 8'd36}))
      fail("with space 2 flagged the victim was not its oldest line");
    ahb.write_ok(REG_THRESHOLD0 + 8, THRESHOLD_RESET);
    ahb.write_ok(REG_THRESHOLD0 + 4, 0);
    push_read(1, 36, set_line(5, 36, 20, 0));
    push_read(1, 36, set_line(5, 36, 20, 1));
    wait_quiet();
    push_write(2, 36, set_line(5, 36, 20, 5), 16'hffff, random_line());
    wait_quiet();
    if (nl.spill_beats({2'd1, 8'd36}) != 2 || nl.spill_beats({2'd2, 8'd36}) != 2)
      fail("with space 1 flagged the victim was not its oldest line");
    for (int way = 0; way < 6; way++) push_read(way < 2 || way == 4 ? 1 : 2, 36, set_line(5, 36, 20, way));
    wait_quiet();
    ahb.write_ok(REG_THRESHOLD0 + 4, THRESHOLD_RESET);
    victim_beside_write(39);

    // flagged space
    ahb.write_ok(REG_THRESHOLD0 + 4, 0);
    clear_traffic_lines();
    for (int bank = 0; bank < BANKS; bank++)
      for (int way = 0; way < 4; way++) begin
        traffic_lines[bank].push_back(line_address(1, 35, set_line(bank, 35, 20, way)));
        traffic_lines[bank].push_back(line_address(2, 35, set_line(bank, 35, 20, way + 4)));
      end
    start_traffic();
    wait_cycles(400);
    stop_traffic();
    wait_quiet();
    ahb.write_ok(REG_THRESHOLD0 + 4, THRESHOLD_RESET);
    ahb.write_ok(REG_THRESHOLD0, THRESHOLD_RESET);
  endtask

  // A write hit to the one line of a flagged space is followed in the next cycle by a write miss in
  // its set. The hit is in S3 when the miss chooses its victim, so its way is blocked, and the oldest
  // line of the set must go instead of the flagged one.
  task automatic victim_beside_write(logic [7:0] owner);
    longint start;

    for (int way = 0; way < 4; way++)
      for (int bank = 0; bank < BANKS; bank++)
        push_write(way < 3 ? 1 : 2, owner, set_line(bank, owner, 21, way), 16'hffff, random_line());
    wait_quiet();
    ahb.write_ok(REG_THRESHOLD0 + 8, 0);
    wait_cycles(30);

    ports.clear_accept_log();
    ports.log_accepts = 1;
    start = cycle + 4;
    for (int bank = 0; bank < BANKS; bank++) begin
      ports.write_line(line_address(2, owner, set_line(bank, owner, 21, 3)), 16'hffff, random_line(), start);
      ports.write_line(line_address(1, owner, set_line(bank, owner, 21, 4)), 16'hffff, random_line(), start + 1);
    end
    wait_quiet();
    ports.log_accepts = 0;
    ahb.write_ok(REG_THRESHOLD0 + 8, THRESHOLD_RESET);

    for (int bank = 0; bank < BANKS; bank++) begin
      if (ports.write_accept_log[bank].size() != 2 || ports.write_accept_log[bank][0] != start ||
          ports.write_accept_log[bank][1] != start + 1)
        fail($sformatf("bank %0d: the write hit and the write miss were not taken in cycles %0d and %0d", bank, start, start + 1));
      if (nl.spill_beat1_cycle.exists(line_address(2, owner, set_line(bank, owner, 21, 3))))
        fail($sformatf("bank %0d: the write miss evicted the flagged line that was written one cycle ahead", bank));
      else if (!nl.spill_beat1_cycle.exists(line_address(1, owner, set_line(bank, owner, 21, 0))))
        fail($sformatf("bank %0d: the write miss did not evict the oldest line of its set", bank));
    end
    for (int way = 0; way < 5; way++)
      for (int bank = 0; bank < BANKS; bank++)
        push_read(way == 3 ? 2 : 1, owner, set_line(bank, owner, 21, way));
    wait_quiet();
  endtask

  // A line written in lanes 0 to 7 after its owner spilled is read, and its refill is held while
  // the owner is released. The drop must wait for the install.
  task automatic release_during_refill(logic [1:0] space, logic [7:0] owner);
    line_addr_t line;
    slot_t slot;
    slot = {space, owner};
    line = line_address(space, owner, set_line(5, owner, 3, 0));

    spill_first_line(5, space, owner, 3);
    wait_quiet();
    if (!nl.spill_beat1_cycle.exists(line)) fail($sformatf("%s was not spilled", describe(line)));
    ports.write_line(line, 16'h00ff, random_line());
    wait_quiet();
    if (nl.fill_read_cycle.exists(line)) fail("a partial write miss of a spilled owner read the next level");

    nl.hold_fill(line);
    ports.read_line(line);
    wait_fill_read(line);
    release_start(space, owner, 1);
    wait_cycles(60);
    if (nl.drops_of.exists(slot)) fail($sformatf("drop of owner %0d while its refill was outstanding", owner));
    nl.release_fills();
    release_wait(space, owner);
    if (ports.in_flight != 0) fail("the refilling read was not answered before DONE");
    if (!nl.drop_cycle.exists(slot) || nl.fill_return_cycle[line] >= nl.drop_cycle[slot])
      fail($sformatf("drop of owner %0d before its refill returned", owner));

    for (int way = 0; way < 5; way++) push_read(space, owner, set_line(5, owner, 3, way));
    wait_quiet();
    nl.reopen(space, owner);
  endtask

  // Reads of line A in four cycles and a write of it with the last read park behind A's held fill,
  // all before RELEASE is written. The walk must wait until the queue has replayed them, so every
  // read returns A as spilled or with the write, and A reads zero after DONE.
  task automatic release_behind_replay(logic [1:0] space, logic [7:0] owner);
    line_addr_t line[BANKS];
    longint start;

    for (int bank = 0; bank < BANKS; bank++) spill_first_line(bank, space, owner, 17);
    wait_quiet();
    for (int bank = 0; bank < BANKS; bank++) begin
      line[bank] = line_address(space, owner, set_line(bank, owner, 17, 0));
      nl.hold_fill(line[bank]);
    end

    ports.clear_accept_log();
    ports.log_accepts = 1;
    start = cycle + 4;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int step = 0; step < 4; step++) ports.read_line(line[bank], start + step);
      ports.write_line(line[bank], 16'h0ff0, random_line(), start + 3);
    end
    wait_cycles(20);
    for (int bank = 0; bank < BANKS; bank++)
      if (ports.read_accept_log[bank].size() != 4 || ports.write_accept_log[bank].size() != 1)
        fail($sformatf("bank %0d: the reads and the write of %s were not all taken before the release", bank,
                       describe(line[bank])));
    ports.log_accepts = 0;

    release_start(space, owner, 1);
    wait_cycles(60);
    nl.release_fills();
    release_wait(space, owner);
    if (ports.in_flight != 0) fail("reads parked before the release were not answered before DONE");

    for (int way = 0; way < 5; way++)
      for (int bank = 0; bank < BANKS; bank++)
        push_read(space, owner, set_line(bank, owner, 17, way));
    wait_quiet();
    nl.reopen(space, owner);
  endtask

  // The owner has spilled a line in banks 2 and 6, and the fill of bank 6's line is held, so bank 6
  // reports done late. Meanwhile bank 2 is offered writes that would spill the owner again and, after
  // its walk would have ended, a read of its old line, which refills old data if taken before the
  // drop. No bank may take a request from the command to the drop, and afterwards every line of the
  // owner reads zero.
  task automatic release_race(logic [1:0] space, logic [7:0] owner);
    line_addr_t early;
    line_addr_t late;
    longint quiet_from;
    longint accepted;
    longint first;
    slot_t slot;
    slot = {space, owner};
    early = line_address(space, owner, set_line(2, owner, 4, 0));
    late = line_address(space, owner, set_line(6, owner, 4, 0));

    spill_first_line(2, space, owner, 4);
    spill_first_line(6, space, owner, 4);
    wait_quiet();
    nl.hold_fill(late);
    ports.read_line(late);
    wait_fill_read(late);

    release_start(space, owner, 0);
    wait_cycles(8);
    quiet_from = cycle;
    accepted = ports.accepted_total();
    ports.clear_accept_log();
    ports.log_accepts = 1;
    for (int way = 5; way < 10; way++) push_write(space, owner, set_line(2, owner, 4, way), 16'hffff, random_line());
    ports.read_line(early, quiet_from + 60);
    for (int bank = 0; bank < BANKS; bank++) push_read(space, owner + 1, bank_line(bank, 7));
    wait_cycles(100);
    if (ports.accepted_total() != accepted)
      fail($sformatf("%0d requests taken after the release command while the drop waited", ports.accepted_total() - accepted));

    nl.release_fills();
    release_wait(space, owner);
    first = first_logged_accept();
    if (!nl.drop_cycle.exists(slot))
      fail($sformatf("no drop after the release command, first request taken in cycle %0d", first));
    else if (first <= nl.drop_cycle[slot])
      fail($sformatf("first request after the release command taken in cycle %0d, drop in cycle %0d", first,
                     nl.drop_cycle[slot]));
    $display("release race: drop in cycle %0d, first request after the command taken in cycle %0d",
             nl.drop_cycle[slot], first);
    ports.log_accepts = 0;
    wait_quiet();

    for (int way = 0; way < 10; way++) begin
      push_read(space, owner, set_line(2, owner, 4, way));
      push_read(space, owner, set_line(6, owner, 4, way));
    end
    wait_quiet();
  endtask

  // AHB REGISTERS

  task automatic test_ahb();
    bit error;
    logic [31:0] reserved[$] = '{32'h0c, 32'h1c, 32'h2c, 32'h30, 32'h40, 32'h7c, 32'hfc};

    // reset values
    ahb.read_expect(REG_ID, ID_VALUE);
    ahb.read_expect(REG_STATUS, STATUS_READY);
    ahb.read_expect(REG_RELEASE, 0);
    for (int index = 0; index < 3; index++) begin
      ahb.read_expect(REG_THRESHOLD0 + 4 * index, THRESHOLD_RESET);
      ahb.read_expect(REG_OCCUPANCY0 + 4 * index, 0);
    end

    // threshold width
    ahb.write_ok(REG_THRESHOLD0, 32'hffff_ffff);
    ahb.write_ok(REG_THRESHOLD0 + 4, 32'h0000_0155);
    ahb.write_ok(REG_THRESHOLD0 + 8, 32'h1234_5aaa);
    ahb.read_expect(REG_THRESHOLD0, 32'h7ff);
    ahb.read_expect(REG_THRESHOLD0 + 4, 32'h155);
    ahb.read_expect(REG_THRESHOLD0 + 8, 32'h2aa);

    // read-only registers
    ahb.write_ok(REG_ID, 0);
    ahb.write_ok(REG_STATUS, 32'h7);
    ahb.write_ok(REG_OCCUPANCY0, 32'h3);
    ahb.read_expect(REG_ID, ID_VALUE);
    ahb.read_expect(REG_STATUS, STATUS_READY);
    ahb.read_expect(REG_OCCUPANCY0, 0);

    // reserved and aliased addresses
    foreach (reserved[index]) begin
      ahb.write_ok(reserved[index], 32'hffff_ffff);
      ahb.read_expect(reserved[index], 0);
    end
    ahb.read_expect(32'h100, ID_VALUE);
    ahb.read_expect(32'hffff_ff10, 32'h7ff);

    // unsupported sizes
    for (int size = 0; size < 8; size++) begin
      logic [31:0] unused;
      bit aborted;
      if (size == 2) continue;
      ahb.transfer(1, REG_THRESHOLD0 + 4, 32'h0000_0011, size[2:0], unused, error, aborted);
      if (!error) fail($sformatf("AHB write with hsize %0d answered OKAY", size));
      ahb.transfer(0, REG_ID, 0, size[2:0], unused, error, aborted);
      if (!error) fail($sformatf("AHB read with hsize %0d answered OKAY", size));
    end
    ahb.read_expect(REG_THRESHOLD0 + 4, 32'h155);

    // empty release
    release_owner(2, 8'h55, 1);
    ahb.read_expect(REG_RELEASE, {22'h0, 2'd2, 8'h55});
    ahb.read_expect(REG_STATUS, STATUS_READY | STATUS_DONE);
    nl.reopen(2, 8'h55);

    // occupancy follows allocation
    for (int bank = 0; bank < BANKS; bank++) begin
      push_write(2, 1, bank_line(bank, 0), 16'hffff, random_line());
      push_read(1, 1, bank_line(bank, 0));
    end
    check_occupancy(1, 8);
    check_occupancy(2, 8);
    check_occupancy(0, 0);
  endtask

  // CLK RESET

  realtime sweep_reset_time;
  realtime write_time;
  bit      write_error;

  task automatic test_clk_reset();
    bit error;
    bit aborted;
    logic [31:0] value;
    int okay_written;
    int errors_seen;
    int not_ready_reads;

    nl.stall_percent = 20;
    clear_traffic_lines();
    for (int bank = 0; bank < BANKS; bank++)
      for (int index = 0; index < 12; index++)
        traffic_lines[bank].push_back(line_address(index % 3, 40, set_line(bank, 40, index % 2, index / 2)));
    traffic_depth = 2;
    ports.gap_percent = 10;
    start_traffic();
    wait_cycles(300);

    // reset in mid-traffic
    fork
      clk_reset_pulse(60);
      begin
        #8;
        ahb.read_word(REG_ID, value, error);
        if (!error) fail("AHB read during clk reset answered OKAY");
      end
    join
    fork
      begin
        wait_port_ready();
        wait_cycles(2);
        if (ready_rise_cycle < 0 || ports.first_accept_cycle != ready_rise_cycle)
          fail($sformatf("first request taken in cycle %0d, readies rose in cycle %0d", ports.first_accept_cycle, ready_rise_cycle));
      end
      begin
        not_ready_reads = 0;
        do begin
          ahb.read_word(REG_STATUS, value, error);
          if (!error && !value[2]) not_ready_reads++;
          if (!error && value[2] && !ready_seen) fail("STATUS.READY set before the operand readies rose");
        end while (error || !value[2]);
        $display("STATUS read %0d times with READY low after the clk reset", not_ready_reads);
      end
    join
    wait_cycles(200);
    stop_traffic();
    ports.gap_percent = 0;
    nl.stall_percent = 0;
    wait_quiet();
    do ahb.read_word(REG_STATUS, value, error); while (error || !value[2]);
    if (value != STATUS_READY) fail($sformatf("STATUS 0x%0h after clk reset", value));

    // A THRESHOLD0 write swept across a short clk reset. The reset starts from 30 ns before the
    // write to 24 ns after it.
    okay_written = 0;
    errors_seen = 0;
    for (int step = 0; step < 16; step++) begin
      logic [31:0] written;
      real offset;
      written = 32'h100 + 7 * step;
      offset = -30.0 + 3.61 * step;
      fork
        begin
          if (offset < 0) #(-offset);
          ahb.transfer(1, REG_THRESHOLD0, written, 3'd2, value, write_error, aborted);
          write_time = ahb.address_time;
        end
        begin
          if (offset > 0) #(offset);
          sweep_reset_time = $realtime;
          rst_n = 0;
          #(6 * clk_period_ns);
          rst_n = 1;
        end
      join
      wait_port_ready();
      do ahb.read_word(REG_STATUS, value, error); while (error || !value[2]);
      ahb.read_ok(REG_THRESHOLD0, value);
      if (write_error) begin
        errors_seen++;
        if (value != THRESHOLD_RESET) fail($sformatf("sweep step %0d: write answered ERROR but THRESHOLD0 reads 0x%0h", step, value));
      end else if (sweep_reset_time < write_time) begin
        okay_written++;
        if (value != written) fail($sformatf("sweep step %0d: write after the reset answered OKAY but THRESHOLD0 reads 0x%0h", step, value));
      end else begin
        if (value == written) okay_written++;
        else if (value != THRESHOLD_RESET) fail($sformatf("sweep step %0d: THRESHOLD0 reads 0x%0h", step, value));
      end
      wait_cycles(random_below(7));
    end
    $display("clk reset sweep: %0d ERROR, %0d OKAY and written", errors_seen, okay_written);
    if (errors_seen == 0 || okay_written == 0) fail("the clk reset sweep did not reach both outcomes");

    reset_in_test_mode();
    early_release();
  endtask

  // In test mode the tester holds the reset, so the pool must stay in reset for as long as rst_n is
  // low, well past its own walk time. The reset monitors check the readies and the next-level
  // outputs in every cycle of it, and every line reads zero afterwards.
  task automatic reset_in_test_mode();
    for (int bank = 0; bank < BANKS; bank++) push_write(0, 42, bank_line(bank, 0), 16'hffff, random_line());
    wait_quiet();

    @(negedge clk);
    #0.1;
    rst_n = 0;
    wait_cycles(2);
    test_mode = 1;
    wait_cycles(100);
    if (rd_req_ready !== '0 || wr_req_ready !== '0 || nl_req_valid !== 1'b0 || nl_rsp_ready !== 1'b0)
      fail("pool left reset in test mode while rst_n was low");
    test_mode = 0;
    wait_cycles(2);
    #0.2;
    rst_n = 1;
    wait_port_ready();

    for (int bank = 0; bank < BANKS; bank++) push_read(0, 42, bank_line(bank, 0));
    wait_quiet();
  endtask

  // RELEASE DURING THE WALK

  // The reset table gives about 40 cycles from the rise of rst_n to the end of the walk, 32 of them
  // for the tag clear and the rest in the reset synchronizers. The limit adds 10 cycles of margin.
  localparam int         WALK_END_LIMIT = 50;
  localparam logic [1:0] EARLY_SPACE = 1;
  localparam logic [7:0] EARLY_OWNER = 8;

  task automatic early_release();
    int okay_count;
    okay_count = 0;
    for (int offset = 8; offset <= 10; offset++) begin
      bit okay;
      release_during_walk(offset, okay);
      if (okay) okay_count++;
    end
    if (okay_count == 0) fail("no RELEASE write after the clk reset was answered OKAY");
  endtask

  // A RELEASE write whose address phase is offset hclk cycles after rst_n rises
  task automatic release_during_walk(int offset, output bit okay);
    logic [31:0] value;
    logic [31:0] held_status;
    logic [31:0] ready_status;
    bit          error;
    bit          aborted;
    longint      rise;
    longint      open_cycle;
    slot_t       slot;
    string       outcome;
    slot = {EARLY_SPACE, EARLY_OWNER};

    // lines that the reset clears
    for (int bank = 0; bank < BANKS; bank++) begin
      push_write(EARLY_SPACE, EARLY_OWNER, bank_line(bank, offset), 16'hffff, random_line());
      push_write(EARLY_SPACE, EARLY_OWNER + 1, bank_line(bank, offset), 16'hffff, random_line());
    end
    wait_quiet();

    clk_reset_pulse(3);
    rise = cycle;
    open_cycle = -1;
    held_status = 0;
    ready_status = 0;
    ports.release_begin(EARLY_SPACE, EARLY_OWNER);
    nl.expect_quiet(EARLY_SPACE, EARLY_OWNER);
    fork
      begin
        while (nl_rsp_ready !== 1'b1 && cycle < rise + 200) @(negedge clk);
        if (nl_rsp_ready === 1'b1) open_cycle = cycle;
      end
      begin
        repeat (offset) @(negedge hclk);
        ahb.start_now = 1;
        ahb.transfer(1, REG_RELEASE, {22'h0, EARLY_SPACE, EARLY_OWNER}, 3'd2, value, error, aborted);
        if (aborted) fail("RELEASE write after the clk reset aborted");
        okay = !error && !aborted;
        if (okay) ahb.read_ok(REG_STATUS, held_status);
        while (cycle < rise + WALK_END_LIMIT) @(negedge clk);
        ahb.read_ok(REG_STATUS, ready_status);
      end
    join
    if (okay) outcome = "OKAY";
    else outcome = "ERROR";
    $display("RELEASE written %0d hclk cycles after rst_n rose: %s, STATUS 0x%0h, nl_rsp_ready high after %0d cycles",
             offset, outcome, held_status, open_cycle < 0 ? -1 : open_cycle - rise);

    if (open_cycle < 0 || open_cycle > rise + WALK_END_LIMIT)
      fail($sformatf("RELEASE %0d hclk cycles after the reset: nl_rsp_ready not high within %0d cycles of rst_n rising",
                     offset, WALK_END_LIMIT));
    if (!ready_status[2])
      fail($sformatf("RELEASE %0d hclk cycles after the reset: STATUS 0x%0h, READY low %0d cycles after rst_n rose",
                     offset, ready_status, WALK_END_LIMIT));
    if (okay && (!held_status[0] || held_status[1]))
      fail($sformatf("STATUS 0x%0h right after a RELEASE written during the walk", held_status));

    if (okay) begin
      release_wait(EARLY_SPACE, EARLY_OWNER);
      if (!nl.drop_cycle.exists(slot) || nl.drop_cycle[slot] <= rise)
        fail($sformatf("no drop of space %0d owner %0d after the clk reset", EARLY_SPACE, EARLY_OWNER));
      else if (open_cycle >= 0 && nl.drop_cycle[slot] <= open_cycle)
        fail($sformatf("drop in cycle %0d before the walk ended in cycle %0d", nl.drop_cycle[slot], open_cycle));
    end else begin
      ports.release_end(EARLY_SPACE, EARLY_OWNER);
      ahb.read_expect(REG_STATUS, STATUS_READY);
      ahb.read_expect(REG_RELEASE, 0);
    end
    nl.reopen(EARLY_SPACE, EARLY_OWNER);

    // lines read zero, and other owners work
    for (int bank = 0; bank < BANKS; bank++) begin
      push_read(EARLY_SPACE, EARLY_OWNER, bank_line(bank, offset));
      push_read(EARLY_SPACE, EARLY_OWNER + 1, bank_line(bank, offset));
      push_write(EARLY_SPACE, EARLY_OWNER + 1, bank_line(bank, offset + 8), 16'h00ff, random_line());
      push_read(EARLY_SPACE, EARLY_OWNER + 1, bank_line(bank, offset + 8));
    end
    wait_quiet();
  endtask

  // HCLK RESET

  task automatic test_hclk_reset();
    bit error;
    bit aborted;
    logic [31:0] value;
    logic [31:0] previous_value;
    logic [31:0] interrupted;
    longint operations;
    int landed;

    clear_traffic_lines();
    for (int bank = 0; bank < BANKS; bank++)
      for (int index = 0; index < 8; index++)
        traffic_lines[bank].push_back(line_address(0, 41, bank_line(bank, index)));
    traffic_depth = 2;
    start_traffic();
    previous_value = THRESHOLD_RESET;
    landed = 0;

    for (int step = 0; step < 6; step++) begin
      interrupted = 32'h40 + step;
      fork
        ahb.transfer(1, REG_THRESHOLD0 + 4, interrupted, 3'd2, value, error, aborted);
        begin
          #(3.0 + 2.3 * step);
          @(negedge hclk);
          hresetn = 0;
        end
      join
      operations = ports.accepted_reads + ports.accepted_writes;
      repeat (3) @(negedge hclk);
      if (ports.accepted_reads + ports.accepted_writes == operations) fail("operand traffic stopped during the hclk reset");

      // write in the first cycle
      @(negedge hclk);
      hresetn = 1;
      ahb.start_now = 1;
      ahb.transfer(1, REG_THRESHOLD0 + 8, 32'h200 + step, 3'd2, value, error, aborted);
      if (error || aborted) fail($sformatf("step %0d: AHB write in the first cycle after hresetn rose failed", step));
      ahb.read_expect(REG_THRESHOLD0 + 8, 32'h200 + step);
      ahb.read_ok(REG_THRESHOLD0 + 4, value);
      if (value != previous_value && value != interrupted)
        fail($sformatf("step %0d: THRESHOLD1 reads 0x%0h after an interrupted write", step, value));
      if (value == interrupted) landed++;
      previous_value = value;
      ahb.read_expect(REG_STATUS, STATUS_READY);
    end
    $display("hclk reset: %0d of 6 interrupted writes took effect", landed);

    // A read is cut by a 1- or 2-cycle hresetn 0 to 3 cycles into its data phase, while its
    // acknowledge may still be on the way, and a read of another register follows in the first
    // cycle after the reset. It must return its own register.
    for (int trial = 0; trial < 24; trial++) begin
      logic [31:0] first_address;
      logic [31:0] second_address;
      logic [31:0] expected;
      first_address = trial[0] ? REG_ID : REG_THRESHOLD0 + 8;
      second_address = trial[0] ? REG_THRESHOLD0 + 8 : REG_ID;
      expected = trial[0] ? 32'h205 : ID_VALUE;
      ahb.start_read(first_address, trial / 2 % 4);
      hresetn = 0;
      repeat (1 + trial / 8 % 2) @(negedge hclk);
      hresetn = 1;
      ahb.start_now = 1;
      ahb.transfer(0, second_address, 0, 3'd2, value, error, aborted);
      if (error || aborted) fail($sformatf("trial %0d: AHB read in the first cycle after hresetn rose failed", trial));
      else if (value !== expected)
        fail($sformatf("trial %0d: AHB read of 0x%02h after a cut read of 0x%02h gave 0x%08h", trial, second_address,
                       first_address, value));
      repeat (1 + random_below(3)) @(negedge hclk);
    end

    stop_traffic();
    wait_quiet();
  endtask

  // RANDOM

  task automatic test_random();
    nl.stall_percent = 25;
    nl.latency = 10;
    nl.latency_spread = 30;
    ports.gap_percent = 20;
    ahb.write_ok(REG_THRESHOLD0 + 4, 8);

    clear_traffic_lines();
    for (int bank = 0; bank < BANKS; bank++)
      for (int owner = 50; owner < 54; owner++)
        for (int way = 0; way < 6; way++)
          traffic_lines[bank].push_back(line_address(owner % 3, owner[7:0],
                                                     set_line(bank, owner[7:0], way % 3, way) | (random32() & 32'hffff_f800)));
    traffic_depth = 3;
    start_traffic();
    wait_cycles(1200);
    release_owner(1, 52, 0);
    wait_cycles(800);
    stop_traffic();
    wait_quiet();
    ports.gap_percent = 0;
  endtask


  initial begin
    string test_name;
    int unsigned seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    $display("run %s seed %0d clk period %0.3f ns", test_name, seed, clk_period_ns);
    start_up();
    case (test_name)
      "workload":   test_workload();
      "misses":     test_misses();
      "hazards":    test_hazards();
      "zero":       test_zero();
      "release":    test_release();
      "ahb":        test_ahb();
      "clk_reset":  test_clk_reset();
      "hclk_reset": test_hclk_reset();
      "copy":       test_copy();
      "copy_clean": test_copy_clean();
      "spill_wait": test_spill_wait();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
