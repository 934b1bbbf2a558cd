// ------------------------------------------------------------------
// pec_cluster_tb.sv  self-checking cluster testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

module pec_cluster_tb;

  // ----------------------------------------------------------------
  // Sizes and record codes
  // ----------------------------------------------------------------

  localparam int          THREADS           = 32;
  localparam int          CASE_RECORDS      = 65536;
  localparam int          RESPONSE_DRAIN    = 64;
  localparam int          ERROR_LIMIT       = 20;

  localparam logic [7:0]  RECORD_END        = 8'h00;
  localparam logic [7:0]  RECORD_SCRIPT     = 8'h01;
  localparam logic [7:0]  RECORD_MEMORY     = 8'h02;
  localparam logic [7:0]  RECORD_REQUEST    = 8'h03;
  localparam logic [7:0]  RECORD_FINAL      = 8'h04;
  localparam logic [7:0]  RECORD_SETTING    = 8'h05;

  localparam logic [7:0]  ENTRY_REQUEST     = 8'h01;
  localparam logic [7:0]  ENTRY_SYNC        = 8'h02;
  localparam logic [7:0]  ENTRY_CUT         = 8'h03;
  localparam logic [7:0]  ENTRY_CHOICE      = 8'h04;

  localparam logic [7:0]  OP_END            = 8'h00;
  localparam logic [7:0]  OP_BEAT           = 8'h01;
  localparam logic [7:0]  OP_WAIT_CYCLES    = 8'h02;
  localparam logic [7:0]  OP_WAIT_CONFIG    = 8'h03;
  localparam logic [7:0]  OP_WAIT_SYNC      = 8'h04;
  localparam logic [7:0]  OP_WAIT_OWED      = 8'h05;
  localparam logic [7:0]  OP_WAIT_REQUESTS  = 8'h06;
  localparam logic [7:0]  OP_HOLD           = 8'h07;
  localparam logic [7:0]  OP_LATENCY        = 8'h08;
  localparam logic [7:0]  OP_READY          = 8'h09;
  localparam logic [7:0]  OP_RESET          = 8'h0A;
  localparam logic [7:0]  OP_WAIT_BEATS     = 8'h0B;
  localparam logic [7:0]  OP_BEAT_BASE      = 8'h0C;
  localparam logic [7:0]  OP_QUIET          = 8'h0D;
  localparam logic [7:0]  OP_WINDOW_START   = 8'h0E;
  localparam logic [7:0]  OP_WINDOW_END     = 8'h0F;
  localparam logic [7:0]  OP_LONE_IPC       = 8'h10;
  localparam logic [7:0]  OP_EXPECT_IDLE    = 8'h11;
  localparam logic [7:0]  OP_STRAY          = 8'h12;
  localparam logic [7:0]  OP_THROUGHPUT     = 8'h13;
  localparam logic [7:0]  OP_PROBE_ANCHOR   = 8'h14;
  localparam logic [7:0]  OP_REFILL_SAMPLE  = 8'h15;
  localparam logic [7:0]  OP_START_SAMPLE   = 8'h16;
  localparam logic [7:0]  OP_REFILL_LOOP    = 8'h17;
  localparam logic [7:0]  OP_WAIT_PROBE     = 8'h18;
  localparam logic [7:0]  OP_HELD_SAMPLE    = 8'h19;
  localparam logic [7:0]  OP_REFILL_FIGURE  = 8'h1A;
  localparam logic [7:0]  OP_SHARED_SAMPLE  = 8'h1B;
  localparam logic [7:0]  OP_SHARED_COVER   = 8'h1C;

  localparam int          ORDERS            = 3;
  localparam int          REFILL_LOOP_LIMIT = 6;

  // Cycles from the issue of an external reference to its transfer at the port
  // with mem_req_ready high: RF, EX, the engine's and the cluster's request registers
  localparam int          ISSUE_TO_PORT     = 5;

  // A thread can issue two cycles after its response is sampled, and a taken transfer
  // resolves in EX, so its first refill request is valid three cycles after its issue
  // at the earliest
  localparam int          RESPONSE_TO_ISSUE = 2;
  localparam int          TAKEN_TO_REFILL   = 3;

  // Without contention a taken transfer issued in cycle c issues again in cycle c+7
  // (pec_cluster specification, section 6.2), and a refill granted by its bank in
  // cycle g issues its first instruction in cycle g+3, the refill loop of section 7.2,
  // so the first refill after a jump is granted in cycle c+4
  localparam int          TAKEN_TO_ISSUE    = 7;
  localparam int          REFILL_LOOP       = 3;

  // Issue-timing probes: a thread issues in the first cycle in which it is ready, in
  // cycle c+3 after a branch not taken issued in cycle c (pec_cluster interface,
  // section 6.3), so a store that follows a held load transfers at an exact edge after
  // the load's response. The kind of a probe is what the thread issues first after
  // the response: one other instruction, a branch not taken or a taken jump.
  localparam logic [7:0]  OP_ISSUE_SAMPLE    = 8'h20;
  localparam logic [7:0]  OP_SWAP_SAMPLE     = 8'h21;
  localparam int          NOT_TAKEN_TO_ISSUE = 3;
  localparam int          AFTER_ONE          = 0;
  localparam int          AFTER_BRANCH       = 1;
  localparam int          AFTER_JUMP         = 2;

  // Shared-read probe: a control-store write of two packets of two words, the first to
  // another row of the probed bank and the second to the probed pair, after its header
  localparam int          SHARED_ENGINES    = 4;
  localparam int          SHARED_WRITES     = 4;
  localparam int          SHARED_CHANGED    = 4;

  // Writes of other rows against shared reads: the same stimulus, with both packets
  // to other rows of the bank and the stores of the pair timed at the port
  localparam logic [7:0]  OP_STORE_SHARED_SAMPLE = 8'h30;
  localparam logic [7:0]  OP_STORE_SHARED_COVER  = 8'h31;
  localparam int          STORE_SCAN_LIMIT       = 200;

  // One record a line, its type in bits 127:120. Script steps hold the code in 119:112
  // and arguments a, b, c in 111:96, 95:64 and 63:0. Expected requests hold the entry
  // kind, variant, tag, write, size, address and data in 119:112, 111:104, 100:96, 91,
  // 89:88, 63:32 and 31:0. A choice entry is a store of zero to either of two
  // addresses, the second in 31:0. Memory words hold the word address in 63:32.
  typedef logic [127:0] record_t;

  typedef struct packed {
    logic        stray;
    logic        stale;
    logic        held;
    logic [63:0] due;
    logic [4:0]  tag;
    logic [2:0]  status;
    logic [31:0] data;
    logic [31:0] number;
  } response_t;

  // ----------------------------------------------------------------
  // Cluster ports
  // ----------------------------------------------------------------

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic        mem_req_valid;
  logic        mem_req_ready  = 1'b0;
  logic [31:0] mem_req_addr;
  logic [31:0] mem_req_wdata;
  logic [1:0]  mem_req_size;
  logic        mem_req_write;
  logic [4:0]  mem_req_tag;
  logic        mem_rsp_valid  = 1'b0;
  logic [31:0] mem_rsp_rdata  = 32'd0;
  logic [4:0]  mem_rsp_tag    = 5'd0;
  logic [2:0]  mem_rsp_status = 3'd0;
  logic        cfg_valid      = 1'b0;
  logic        cfg_ready;
  logic [33:0] cfg_data       = 34'd0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = 8'd0;
  logic [7:0]  scan_out;

  pec_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_wdata  (mem_req_wdata),
    .mem_req_size   (mem_req_size),
    .mem_req_write  (mem_req_write),
    .mem_req_tag    (mem_req_tag),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_rdata  (mem_rsp_rdata),
    .mem_rsp_tag    (mem_rsp_tag),
    .mem_rsp_status (mem_rsp_status),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_data       (cfg_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------

  real         period_ns               = 7.5;
  string       test_name               = "isa";
  longint      cycle                   = 0;
  longint      watchdog_limit          = 200000;
  int          errors                  = 0;
  bit          finished                = 1'b0;
  string       phase                   = "start";

  record_t     case_records            [CASE_RECORDS];
  record_t     script                  [$];
  record_t     finals                  [$];
  record_t     stream                  [THREADS][$];
  int          stream_position         [THREADS];
  int          sync_passed             [THREADS];
  bit          thread_broken           [THREADS];
  int          variant                 = -1;

  logic [31:0] memory                  [logic [29:0]];

  // Port traffic
  bit          owed                    [THREADS];
  longint      requests_seen           [THREADS];
  longint      accept_cycle            [THREADS][$];
  longint      requests_total          = 0;
  longint      last_request_cycle      = 0;
  response_t   pending                 [$];
  int          latency_low             = 40;
  int          latency_high            = 40;
  bit          hold                    [THREADS];

  // Ready pattern
  int          ready_mode              = 0;
  int          ready_percent           = 100;
  int          stall_chance            = 0;
  int          stall_min               = 0;
  int          stall_max               = 0;
  int          stall_left              = 0;

  // Configuration stream
  logic [33:0] config_queue            [$];
  longint      beats_accepted          = 0;
  longint      beat_base               = 0;

  // Reset tracking
  bit          reset_acted             = 1'b0;
  bit          reset_done              = 1'b0;
  longint      fall_cycle              = 0;
  longint      rise_cycle              = 0;
  bit          quiet_after_reset       = 1'b0;
  bit          ready_seen_after_reset  = 1'b1;
  longint      first_ready_cycle       = 0;
  bit          first_beat_pending      = 1'b0;
  bit          idle_expected           = 1'b0;

  // Refill probes: cycles relative to the release of the probe's held load
  longint      beat_cycle              [$];
  longint      response_edge           [THREADS][longint];
  int          choice_result           [THREADS][longint];
  longint      probe_anchor            = 0;
  longint      sample_beat             [THREADS][$];
  longint      sample_store            [THREADS][$];
  longint      sample_response         [THREADS][$];
  int          sample_outcome          [THREADS][$];
  longint      probe_transfer          [THREADS];
  longint      probe_store             [THREADS];
  longint      start_latency           [THREADS];
  bit          probe_measured          [THREADS];
  int          refill_loop_worst       = -1;

  // Throughput window
  longint      window_cycle            = 0;
  longint      window_requests         = 0;
  real         window_time             = 0.0;
  real         order_mips              [ORDERS];
  bit          order_measured          [ORDERS];

  // Shared-read probe: reads shared by two or more engines with a write to their bank
  // one cycle before, in a cycle in which they wait, and one cycle after
  int          shared_before           = 0;
  int          shared_during           = 0;
  int          shared_after            = 0;
  int          shared_points           = 0;

  // Writes of other rows against shared reads. store_yields selects the rule of a write
  // that yields its bank to refills of thread 0, which the frozen RTL does not have.
  bit          store_yields            = 1'b0;
  int          store_points            = 0;
  int          store_shared_reads      = 0;
  int          store_write_before      = 0;
  int          store_write_after       = 0;
  int          store_write_during      = 0;
  int          store_yield_count       = 0;
  int          store_yield_shared      = 0;
  longint      store_longest_wait      = 0;

  // ----------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------

  function automatic string thread_name(int tag);
    return $sformatf("engine %0d thread %0d", tag >> 3, tag & 7);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s, cycle %0d, %0t] %s", phase, cycle, $realtime, message);
    if (errors >= ERROR_LIMIT && !finished) begin
      $display("ERROR error limit reached, run stopped");
      finished = 1'b1;
      $finish;
    end
  endfunction

  // ----------------------------------------------------------------
  // Expected request streams
  // ----------------------------------------------------------------

  function automatic bit entry_skipped(record_t entry);
    int entry_variant;
    entry_variant = int'(entry[111:104]);
    return entry_variant != 0 && variant >= 0 && entry_variant != variant + 1;
  endfunction

  // Step over sync markers and entries of other variants
  function automatic void advance(int tag);
    record_t entry;
    while (stream_position[tag] < stream[tag].size()) begin
      entry = stream[tag][stream_position[tag]];
      if (entry[119:112] == ENTRY_SYNC && entry[111:104] == 8'd0) begin
        sync_passed[tag]++;
        stream_position[tag]++;
      end else if (entry_skipped(entry)) begin
        stream_position[tag]++;
      end else begin
        break;
      end
    end
  endfunction

  function automatic string describe(logic write, logic [1:0] size, logic [31:0] address,
                                     logic [31:0] data);
    if (write)
      return $sformatf("store size %0d addr %08h data %08h", size, address, data);
    return $sformatf("load size %0d addr %08h", size, address);
  endfunction

  function automatic void check_request(int tag, logic write, logic [1:0] size,
                                        logic [31:0] address, logic [31:0] data);
    record_t entry;
    int      index;
    advance(tag);
    index = stream_position[tag];
    if (thread_broken[tag])
      return;
    if (index >= stream[tag].size()) begin
      fail($sformatf("%s request %0d: unexpected %s (stream has %0d)", thread_name(tag),
                     requests_seen[tag], describe(write, size, address, data), index));
      thread_broken[tag] = 1'b1;
      return;
    end
    entry = stream[tag][index];
    if (entry[119:112] == ENTRY_CUT) begin
      fail($sformatf("%s request %0d: unexpected %s before the reset", thread_name(tag),
                     requests_seen[tag], describe(write, size, address, data)));
      thread_broken[tag] = 1'b1;
      return;
    end
    if (entry[111:104] != 8'd0 && variant < 0) begin
      fail($sformatf("%s request %0d: variant not decided", thread_name(tag), requests_seen[tag]));
      thread_broken[tag] = 1'b1;
      return;
    end
    if (entry[119:112] == ENTRY_CHOICE) begin
      if (entry[91] !== write || entry[89:88] !== size || (write && data !== 32'd0)
          || (address !== entry[63:32] && address !== entry[31:0])) begin
        fail($sformatf("%s request %0d: expected a store of zero to %08h or %08h, got %s",
                       thread_name(tag), requests_seen[tag], entry[63:32], entry[31:0],
                       describe(write, size, address, data)));
        thread_broken[tag] = 1'b1;
        return;
      end
      choice_result[tag][requests_seen[tag]] = (address === entry[31:0]) ? 1 : 0;
      stream_position[tag]++;
      advance(tag);
      return;
    end
    if (entry[91] !== write || entry[89:88] !== size || entry[63:32] !== address
        || (write && entry[31:0] !== data)) begin
      fail($sformatf("%s request %0d: expected %s, got %s", thread_name(tag), requests_seen[tag],
                     describe(entry[91], entry[89:88], entry[63:32], entry[31:0]),
                     describe(write, size, address, data)));
      thread_broken[tag] = 1'b1;
      return;
    end
    stream_position[tag]++;
    advance(tag);
  endfunction

  // After a reset each thread resumes behind its next cut marker
  function automatic void apply_cut();
    record_t entry;
    for (int tag = 0; tag < THREADS; tag++) begin
      for (int index = stream_position[tag]; index < stream[tag].size(); index++) begin
        entry = stream[tag][index];
        if (entry[119:112] == ENTRY_CUT) begin
          for (int skipped = stream_position[tag]; skipped < index; skipped++)
            if (stream[tag][skipped][119:112] == ENTRY_SYNC)
              sync_passed[tag]++;
          stream_position[tag] = index + 1;
          break;
        end
      end
      advance(tag);
    end
  endfunction

  function automatic bit streams_reached(int count);
    for (int tag = 0; tag < THREADS; tag++) begin
      advance(tag);
      if (sync_passed[tag] < count && !thread_broken[tag])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit nothing_owed();
    for (int tag = 0; tag < THREADS; tag++)
      if (owed[tag])
        return 1'b0;
    return 1'b1;
  endfunction

  // ----------------------------------------------------------------
  // Memory model
  // ----------------------------------------------------------------

  // Misaligned accesses and the error window answer with nonzero status
  function automatic logic [2:0] status_for(logic [31:0] address, logic [1:0] size);
    if ((size == 2'd1 && address[0]) || (size == 2'd2 && address[1:0] != 2'd0) || size == 2'd3)
      return 3'd2;
    if (address[31:16] == 16'h7F00)
      return 3'd1;
    return 3'd0;
  endfunction

  function automatic logic [31:0] memory_read(logic [29:0] word);
    if (memory.exists(word))
      return memory[word];
    return 32'd0;
  endfunction

  function automatic void memory_write(logic [31:0] address, logic [1:0] size, logic [31:0] data);
    logic [31:0] mask;
    logic [31:0] old;
    case (size)
      2'd0:    mask = 32'h0000_00FF << (8 * address[1:0]);
      2'd1:    mask = 32'h0000_FFFF << (16 * address[1]);
      default: mask = 32'hFFFF_FFFF;
    endcase
    old = memory_read(address[31:2]);
    memory[address[31:2]] = (old & ~mask) | (data & mask);
  endfunction

  function automatic longint draw_latency();
    if (latency_high <= latency_low)
      return longint'(latency_low);
    return longint'(latency_low + int'($urandom_range(latency_high - latency_low)));
  endfunction

  function automatic void accept_request();
    int          tag;
    logic [2:0]  status;
    response_t   response;
    tag = int'(mem_req_tag);
    if ($isunknown({mem_req_tag, mem_req_addr, mem_req_size, mem_req_write})
        || (mem_req_write && $isunknown(mem_req_wdata))) begin
      fail($sformatf("unknown bits in an accepted request: tag %b addr %h size %b write %b data %h",
                     mem_req_tag, mem_req_addr, mem_req_size, mem_req_write, mem_req_wdata));
      return;
    end
    if (mem_req_size == 2'd3)
      fail($sformatf("%s: request with size 3", thread_name(tag)));
    if (owed[tag])
      fail($sformatf("%s request %0d: sent while its previous response is still owed",
                     thread_name(tag), requests_seen[tag]));
    check_request(tag, mem_req_write, mem_req_size, mem_req_addr, mem_req_wdata);
    requests_seen[tag]++;
    requests_total++;
    last_request_cycle = cycle;
    accept_cycle[tag].push_back(cycle);
    owed[tag] = 1'b1;

    status = status_for(mem_req_addr, mem_req_size);
    response.stray  = 1'b0;
    response.stale  = 1'b0;
    response.held   = hold[tag];
    response.due    = 64'(cycle + draw_latency());
    response.tag    = mem_req_tag;
    response.status = status;
    response.data   = memory_read(mem_req_addr[31:2]);
    response.number = 32'(requests_seen[tag] - 1);
    if (mem_req_write && status == 3'd0)
      memory_write(mem_req_addr, mem_req_size, mem_req_wdata);
    pending.push_back(response);
  endfunction

  // A response on a tag with nothing outstanding, which the cluster must drop
  function automatic void queue_stray(logic [4:0] tag, logic [2:0] status, logic [31:0] data);
    response_t response;
    response.stray  = 1'b1;
    response.stale  = 1'b1;
    response.held   = 1'b0;
    response.due    = 64'(cycle + 1);
    response.tag    = tag;
    response.status = status;
    response.data   = data;
    response.number = '1;
    pending.push_back(response);
  endfunction

  // ----------------------------------------------------------------
  // Port process
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    int        chosen;
    response_t response;
    cycle++;

    // Requests are random from power-up until the engine resets are asserted after edge
    // A+5, so mem_req_ready stays low and no request is taken before edge A+6.
    if (!rst_n && cycle - fall_cycle >= 7)
      reset_acted = 1'b1;

    // Unknown outputs
    if (reset_done && $isunknown({mem_req_valid, cfg_ready, scan_out}))
      fail($sformatf("unknown control output: mem_req_valid %b cfg_ready %b scan_out %b",
                     mem_req_valid, cfg_ready, scan_out));
    if (reset_done && $isunknown({mem_req_addr, mem_req_wdata, mem_req_size, mem_req_write, mem_req_tag}))
      fail($sformatf("unknown request output: addr %h data %h size %b write %b tag %b",
                     mem_req_addr, mem_req_wdata, mem_req_size, mem_req_write, mem_req_tag));

    // Handshakes stay closed while the logic behind them is reset
    if (!rst_n && cycle - fall_cycle >= 4) begin
      if (cfg_ready !== 1'b0)
        fail("cfg_ready is not low in reset");
      if (mem_req_valid !== 1'b0)
        fail("mem_req_valid is not low in reset");
    end
    if (rst_n && quiet_after_reset) begin
      if (cycle - rise_cycle <= RESPONSE_DRAIN && cfg_ready !== 1'b0)
        fail($sformatf("cfg_ready high %0d cycles after reset release, inside the drain window",
                       cycle - rise_cycle));
      if (mem_req_valid !== 1'b0)
        fail("mem_req_valid high after reset before any thread was started");
      if (cycle - rise_cycle > RESPONSE_DRAIN + 8 && cfg_ready !== 1'b1)
        fail($sformatf("cfg_ready still low %0d cycles after reset release", cycle - rise_cycle));
    end
    if (rst_n && !ready_seen_after_reset && cfg_ready === 1'b1) begin
      ready_seen_after_reset = 1'b1;
      first_ready_cycle = cycle;
    end
    if (idle_expected && mem_req_valid !== 1'b0)
      fail("memory request in an idle cluster");

    // Request handshake
    if (reset_acted && mem_req_valid === 1'b1 && mem_req_ready === 1'b1)
      accept_request();

    // Configuration handshake
    if (cfg_valid && cfg_ready === 1'b1) begin
      if (config_queue.size() == 0) begin
        fail("bench presented a beat that it did not hold");
      end else begin
        void'(config_queue.pop_front());
        beats_accepted++;
        beat_cycle.push_back(cycle);
        if (first_beat_pending) begin
          first_beat_pending = 1'b0;
          quiet_after_reset = 1'b0;
          if (cycle == first_ready_cycle)
            $display("NOTE first beat after reset taken in the first ready cycle, %0d cycles after release",
                     cycle - rise_cycle);
        end
      end
    end
    if (config_queue.size() > 0) begin
      cfg_valid <= 1'b1;
      cfg_data  <= config_queue[0];
    end else begin
      cfg_valid <= 1'b0;
      cfg_data  <= {$urandom, $urandom} & 34'h3_FFFF_FFFF;
    end

    // Response, oldest due first
    chosen = -1;
    for (int index = 0; index < pending.size(); index++) begin
      if (!pending[index].held && pending[index].due <= 64'(cycle + 1)) begin
        chosen = index;
        break;
      end
    end
    if (chosen >= 0) begin
      response = pending[chosen];
      pending.delete(chosen);
      if (response.stray && owed[response.tag])
        fail($sformatf("%s: stray response due while a request of the thread is owed",
                       thread_name(response.tag)));
      mem_rsp_valid  <= 1'b1;
      mem_rsp_rdata  <= response.data;
      mem_rsp_tag    <= response.tag;
      mem_rsp_status <= response.status;
      if (!response.stale) begin
        owed[response.tag] = 1'b0;
        response_edge[response.tag][longint'(response.number)] = cycle + 1;
      end
    end else begin
      mem_rsp_valid  <= 1'b0;
      mem_rsp_rdata  <= $urandom;
      mem_rsp_tag    <= 5'($urandom);
      mem_rsp_status <= 3'($urandom);
    end

    // Request ready pattern
    if (!reset_acted) begin
      mem_req_ready <= 1'b0;
    end else if (ready_mode == 0) begin
      mem_req_ready <= 1'b1;
    end else if (ready_mode == 2) begin
      mem_req_ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      mem_req_ready <= 1'b0;
    end else if (stall_chance > 0 && int'($urandom_range(65535)) < stall_chance) begin
      stall_left = stall_min + int'($urandom_range(stall_max - stall_min));
      mem_req_ready <= 1'b0;
    end else begin
      mem_req_ready <= int'($urandom_range(99)) < ready_percent;
    end
  end

  // ----------------------------------------------------------------
  // Reset sequence
  // ----------------------------------------------------------------

  task automatic do_reset(int low_cycles, int fall_permille, bit flush, bit pick_variant,
                          bit need_handshake, int variant_low, int variant_high);
    longint count;
    @(posedge clk);
    #(period_ns * fall_permille / 1000.0);
    if (need_handshake) begin
      if (cfg_valid === 1'b1 && cfg_ready === 1'b1)
        $display("NOTE reset asserted with cfg_valid and cfg_ready high, %0d beats of the packet accepted",
                 beats_accepted - beat_base);
      else
        fail("reset case not reached: cfg_valid and cfg_ready were not both high at the reset");
    end
    rst_n = 1'b0;
    fall_cycle = cycle;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * fall_permille / 1000.0);
    rst_n = 1'b1;
    rise_cycle = cycle;
    quiet_after_reset = 1'b1;
    ready_seen_after_reset = 1'b0;
    first_beat_pending = 1'b1;

    // Responses owed across the reset are still sent, but no thread waits for them
    $display("NOTE reset released with %0d responses owed", pending.size());
    for (int index = 0; index < pending.size(); index++) begin
      pending[index].stale = 1'b1;
      pending[index].held = 1'b0;
    end
    for (int tag = 0; tag < THREADS; tag++) begin
      owed[tag] = 1'b0;
      hold[tag] = 1'b0;
    end
    if (flush)
      config_queue.delete();
    if (pick_variant) begin
      count = beats_accepted - beat_base;
      if (count < variant_low || count > variant_high)
        fail($sformatf("%0d beats accepted before the reset, outside the generated range %0d..%0d",
                       count, variant_low, variant_high));
      variant = int'(count);
      $display("NOTE %0d beats of the interrupted packet accepted", count);
    end
    apply_cut();
  endtask

  // ----------------------------------------------------------------
  // Script
  // ----------------------------------------------------------------

  task automatic run_script();
    record_t     op;
    logic [7:0]  code;
    logic [15:0] a;
    logic [31:0] b;
    logic [63:0] c;
    longint      start;
    for (int step = 0; step < script.size() && !finished; step++) begin
      op   = script[step];
      code = op[119:112];
      a    = op[111:96];
      b    = op[95:64];
      c    = op[63:0];
      case (code)
        OP_END: break;
        OP_BEAT: config_queue.push_back(c[33:0]);
        OP_WAIT_CYCLES: repeat (b) @(negedge clk);
        OP_WAIT_CONFIG: while (config_queue.size() > 0 || cfg_valid) @(negedge clk);
        OP_WAIT_SYNC: begin
          while (!streams_reached(int'(b)) || !nothing_owed()) @(negedge clk);
        end
        OP_WAIT_OWED: while (!owed[a[4:0]]) @(negedge clk);
        OP_WAIT_REQUESTS: while (requests_seen[a[4:0]] < longint'(b)) @(negedge clk);
        OP_HOLD: begin
          hold[a[4:0]] = b[0];
          if (!b[0]) begin
            for (int index = 0; index < pending.size(); index++) begin
              if (pending[index].tag == a[4:0] && pending[index].held) begin
                pending[index].held = 1'b0;
                pending[index].due = 64'(cycle + longint'(c));
              end
            end
          end
        end
        OP_LATENCY: begin
          latency_low = int'(b);
          latency_high = int'(c);
        end
        OP_READY: begin
          ready_mode = int'(a);
          ready_percent = int'(b);
          stall_chance = int'(c[15:0]);
          stall_min = int'(c[31:16]);
          stall_max = int'(c[47:32]);
        end
        OP_RESET: do_reset(int'(a[7:0]), int'(b), a[8], a[9], a[10], int'(c[31:16]), int'(c[15:0]));
        OP_WAIT_BEATS: while (beats_accepted - beat_base < longint'(b)) @(negedge clk);
        OP_BEAT_BASE: beat_base = beats_accepted;
        OP_QUIET: begin
          start = cycle;
          while (cycle - last_request_cycle < longint'(b) || cycle - start < longint'(b)
                 || pending.size() > 0)
            @(negedge clk);
        end
        OP_WINDOW_START: begin
          window_cycle = cycle;
          window_requests = requests_total;
          window_time = $realtime;
        end
        OP_WINDOW_END: report_window(int'(b), int'(a));
        OP_LONE_IPC: report_lone(int'(a[4:0]), int'(b), int'(c[63:32]), int'(c[31:0]));
        OP_EXPECT_IDLE: idle_expected = b[0];
        OP_STRAY: queue_stray(a[4:0], b[2:0], c[31:0]);
        OP_THROUGHPUT: report_throughput();
        OP_PROBE_ANCHOR: probe_anchor = cycle;
        OP_REFILL_SAMPLE: refill_sample(int'(a[4:0]), longint'(b), longint'(c));
        OP_START_SAMPLE: start_sample(int'(a[4:0]), longint'(b), longint'(c));
        OP_REFILL_LOOP: refill_loop(int'(a[4:0]));
        OP_WAIT_PROBE: wait_probe(int'(a[4:0]), int'(signed'(b)));
        OP_HELD_SAMPLE: held_sample(int'(a[4:0]), int'(a[12:8]), int'(signed'(b)), longint'(c[63:32]),
                                    longint'(c[31:0]));
        OP_ISSUE_SAMPLE: issue_sample(int'(a[4:0]), int'(a[9:8]), longint'(b));
        OP_SWAP_SAMPLE: swap_sample(int'(a[4:0]), int'(a[12:8]), longint'(b), longint'(c));
        OP_REFILL_FIGURE: begin
          if (refill_loop_worst < 0)
            fail("refill loop not measured");
          else
            $display("FIGURE refill_loop_cycles %0d", refill_loop_worst);
        end
        OP_SHARED_SAMPLE: shared_sample(int'(a[2:0]), longint'(b), c);
        OP_SHARED_COVER: shared_cover();
        OP_STORE_SHARED_SAMPLE: store_shared_sample(int'(a[2:0]), longint'(b), c);
        OP_STORE_SHARED_COVER: store_shared_cover();
        default: fail($sformatf("unknown script code %h at step %0d", code, step));
      endcase
    end
  endtask

  // ----------------------------------------------------------------
  // Figures
  // ----------------------------------------------------------------

  function automatic string order_name(int order);
    case (order)
      0:       return "engine_order";
      1:       return "thread_order";
      2:       return "random_phase";
      default: return $sformatf("order%0d", order);
    endcase
  endfunction

  task automatic report_window(int instructions_per_request, int order);
    longint requests;
    longint cycles;
    real    instructions;
    real    microseconds;
    real    mips;
    if (instructions_per_request == 0) begin
      $display("FIGURE idle_start_ns %0.1f", window_time);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      return;
    end

    // the window must end while every thread still runs
    for (int tag = 0; tag < THREADS; tag++) begin
      advance(tag);
      if (stream_position[tag] >= stream[tag].size())
        fail($sformatf("%s finished inside the measuring window", thread_name(tag)));
    end
    if (order < 0 || order >= ORDERS) begin
      fail($sformatf("unknown start order %0d", order));
      return;
    end
    requests = requests_total - window_requests;
    cycles = cycle - window_cycle;
    instructions = real'(requests) * real'(instructions_per_request);
    microseconds = ($realtime - window_time) / 1000.0;
    mips = instructions / microseconds;
    $display("NOTE %s window of %0d cycles, %0d requests, %0.3f instructions per cycle",
             order_name(order), cycles, requests, instructions / real'(cycles));
    $display("FIGURE mips_%s %0.1f", order_name(order), mips);
    order_mips[order] = mips;
    order_measured[order] = 1'b1;

    // the power window is the engine-order measurement, a steady full load
    if (order == 0) begin
      $display("FIGURE workload_start_ns %0.1f", window_time);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
    end
  endtask

  // The throughput figure is the lowest over the start orders. It is reported,
  // not judged here, in every order alike.
  task automatic report_throughput();
    real lowest;
    int  lowest_order;
    lowest_order = -1;
    for (int order = 0; order < ORDERS; order++) begin
      if (!order_measured[order]) begin
        fail($sformatf("no throughput measured for the %s start", order_name(order)));
      end else if (lowest_order < 0 || order_mips[order] < lowest) begin
        lowest = order_mips[order];
        lowest_order = order;
      end
    end
    if (lowest_order >= 0) begin
      $display("NOTE lowest throughput with the %s start", order_name(lowest_order));
      $display("FIGURE mips %0.1f", lowest);
    end
  endtask

  // Two runs of straight-line code between three stores: their difference removes the
  // store's own round trip, so only issue cycles remain.
  task automatic report_lone(int tag, int index, int short_run, int long_run);
    longint first;
    longint second;
    real    ipc;
    if (accept_cycle[tag].size() < index + 3) begin
      fail($sformatf("%s: too few requests to measure issue rate", thread_name(tag)));
      return;
    end
    first = accept_cycle[tag][index + 1] - accept_cycle[tag][index];
    second = accept_cycle[tag][index + 2] - accept_cycle[tag][index + 1];
    ipc = real'(long_run - short_run) / real'(second - first);
    $display("FIGURE lone_ipc_engine%0d %0.3f", tag >> 3, ipc);
    $display("FIGURE lone_ipc %0.3f", ipc);
    if (ipc < 0.98)
      fail($sformatf("%s alone issues %0.3f instructions per cycle, below 0.98", thread_name(tag), ipc));
  endtask

  // ----------------------------------------------------------------
  // Refill loop and held start
  // ----------------------------------------------------------------

  // The bench sees only the cluster ports, so the refill loop is inferred from two
  // port events. The probe's control-store write, accepted at edge k, is read by a
  // refill transferred at edge k+1 or earlier and not by a later one. The last write
  // whose old word is still fetched was accepted one edge before the refill
  // transferred, so fill_req_valid, granted at once without contention, was high
  // in the cycle from edge k. The fetched store issued ISSUE_TO_PORT cycles before
  // it transferred at the port at the earliest, so the loop found here is an upper
  // bound, and exact when the request path has its specified latency.
  //
  // A grant held back without contention would hide from this figure, so the loop is
  // also bounded from the jump: the load before it was answered at a known edge, and
  // the jump's first refill request cannot be valid before TAKEN_TO_REFILL cycles
  // after the jump issued.
  task automatic refill_sample(int tag, longint data_beat, longint request);
    if (data_beat >= beat_cycle.size() || request >= accept_cycle[tag].size()
        || !choice_result[tag].exists(request) || !response_edge[tag].exists(request - 1)) begin
      fail($sformatf("%s: refill probe beat %0d or request %0d not seen", thread_name(tag),
                     data_beat, request));
      return;
    end
    sample_beat[tag].push_back(beat_cycle[data_beat] - probe_anchor);
    sample_store[tag].push_back(accept_cycle[tag][request] - probe_anchor);
    sample_response[tag].push_back(response_edge[tag][request - 1] - probe_anchor);
    sample_outcome[tag].push_back(choice_result[tag][request]);
  endtask

  // A start issues its first instruction this many cycles after the edge at which
  // its command reaches the engine, two edges after the beat.
  task automatic start_sample(int tag, longint start_beat, longint request);
    longint latency;
    if (start_beat >= beat_cycle.size() || request >= accept_cycle[tag].size()) begin
      fail($sformatf("%s: start beat %0d or request %0d not seen", thread_name(tag), start_beat,
                     request));
      return;
    end
    latency = accept_cycle[tag][request] - ISSUE_TO_PORT - (beat_cycle[start_beat] + 2);
    if (start_latency[tag] < 0 || latency < start_latency[tag])
      start_latency[tag] = latency;
  endtask

  task automatic refill_loop(int tag);
    int     boundary;
    bit     bracketed;
    longint loop_cycles;
    longint loop_bound;
    boundary = -1;
    bracketed = 1'b0;
    for (int index = 0; index < sample_beat[tag].size(); index++) begin
      if (sample_outcome[tag][index] == 0
          && (boundary < 0 || sample_beat[tag][index] < sample_beat[tag][boundary]))
        boundary = index;
    end
    if (boundary < 0) begin
      fail($sformatf("%s: every probe write reached the refill, loop not bracketed", thread_name(tag)));
      return;
    end

    // earlier writes reach the refill, later ones do not, and one edge earlier it must
    // already be so
    for (int index = 0; index < sample_beat[tag].size(); index++) begin
      if (sample_beat[tag][index] < sample_beat[tag][boundary] && sample_outcome[tag][index] != 1)
        fail($sformatf("%s: refill read the old word after a write %0d edges before the boundary",
                       thread_name(tag), sample_beat[tag][boundary] - sample_beat[tag][index]));
      if (sample_beat[tag][index] > sample_beat[tag][boundary] && sample_outcome[tag][index] != 0)
        fail($sformatf("%s: refill read the new word of a write after the boundary", thread_name(tag)));
      if (sample_beat[tag][index] == sample_beat[tag][boundary] - 1)
        bracketed = 1'b1;
    end
    if (!bracketed) begin
      fail($sformatf("%s: no probe write one edge before the refill boundary", thread_name(tag)));
      return;
    end
    if (start_latency[tag] < 0) begin
      fail($sformatf("%s: start latency not measured", thread_name(tag)));
      return;
    end

    probe_transfer[tag] = sample_beat[tag][boundary] + 1;
    probe_store[tag] = sample_store[tag][boundary];
    probe_measured[tag] = 1'b1;
    loop_cycles = probe_store[tag] - ISSUE_TO_PORT - sample_beat[tag][boundary];
    loop_bound = probe_store[tag] - ISSUE_TO_PORT
                 - (sample_response[tag][boundary] + RESPONSE_TO_ISSUE + TAKEN_TO_REFILL);
    $display("NOTE %s: refill transferred at edge %0d after the release, fetched store at the port at %0d, loop %0d cycles (%0d at most from the jump), start %0d cycles",
             thread_name(tag), probe_transfer[tag], probe_store[tag], loop_cycles, loop_bound,
             start_latency[tag]);
    if (loop_cycles > REFILL_LOOP_LIMIT || loop_bound > REFILL_LOOP_LIMIT)
      fail($sformatf("%s: refill loop of %0d cycles without contention (%0d at most from the jump), more than %0d",
                     thread_name(tag), loop_cycles, loop_bound, REFILL_LOOP_LIMIT));
    if (int'(loop_cycles) > refill_loop_worst)
      refill_loop_worst = int'(loop_cycles);
  endtask

  task automatic wait_probe(int tag, int offset);
    longint target;
    if (!probe_measured[tag]) begin
      fail($sformatf("%s: held-start probe without a measured refill", thread_name(tag)));
      return;
    end

    // a beat queued now is accepted two edges later and reaches the engine two after that
    target = probe_anchor + probe_transfer[tag] + longint'(offset) - 4;
    if (cycle > target)
      fail($sformatf("%s: held-start probe point passed by %0d cycles", thread_name(tag), cycle - target));
    while (cycle < target) @(negedge clk);
  endtask

  // A start to a running thread acts as a park, which completes only once the
  // thread's refill pairs have landed. The thread still runs in the cycle in which
  // the start arrives, so a pair requested in that cycle counts. The first pair after
  // the jump would have issued as it landed, at the probe's store issue, and from
  // there the held start needs at least the latency of a start. The timing comes
  // from the probe of a calibration thread of the same engine.
  task automatic held_sample(int tag, int calibration, int offset, longint held_beat, longint request);
    longint earliest;
    longint seen;
    if (held_beat >= beat_cycle.size() || request >= accept_cycle[tag].size()) begin
      fail($sformatf("%s: held start beat %0d or request %0d not seen", thread_name(tag), held_beat,
                     request));
      return;
    end
    if (!probe_measured[calibration] || (calibration >> 3) != (tag >> 3)) begin
      fail($sformatf("%s: no refill probe of its engine", thread_name(tag)));
      return;
    end
    if (beat_cycle[held_beat] + 2 != probe_anchor + probe_transfer[calibration] + offset) begin
      fail($sformatf("%s: held start reached the engine at edge %0d after the release, not %0d",
                     thread_name(tag), beat_cycle[held_beat] + 2 - probe_anchor,
                     probe_transfer[calibration] + offset));
      return;
    end
    earliest = probe_store[calibration] + start_latency[calibration];
    seen = accept_cycle[tag][request] - probe_anchor;
    $display("NOTE %s: start at edge %0d of the refill, first store at the port at %0d, earliest %0d",
             thread_name(tag), offset, seen, earliest);
    if (seen < earliest)
      fail($sformatf("%s: held start took effect %0d cycles before the refill pair in flight had landed",
                     thread_name(tag), earliest - seen));
  endtask

  // ----------------------------------------------------------------
  // Issue timing
  // ----------------------------------------------------------------

  // The store is the request after a held load of the same thread. The thread issues
  // RESPONSE_TO_ISSUE cycles after the load's response, then the instructions of the
  // kind, and the store ISSUE_TO_PORT cycles before it transfers. The case runs one
  // engine at a time with mem_req_ready high, and no other request of the engine waits
  // for the port when the store reaches it.
  task automatic issue_sample(int tag, int kind, longint request);
    longint response;
    longint seen;
    int     between;
    string  name;
    if (request < 1 || request >= accept_cycle[tag].size() || !response_edge[tag].exists(request - 1)) begin
      fail($sformatf("%s: timed store %0d or the response before it not seen", thread_name(tag), request));
      return;
    end
    case (kind)
      AFTER_ONE:    begin between = 1;                  name = "one instruction"; end
      AFTER_BRANCH: begin between = NOT_TAKEN_TO_ISSUE; name = "a branch not taken"; end
      AFTER_JUMP:   begin between = TAKEN_TO_ISSUE;     name = "a taken jump"; end
      default: begin
        fail($sformatf("%s: unknown issue-timing kind %0d", thread_name(tag), kind));
        return;
      end
    endcase
    response = response_edge[tag][request - 1];
    seen = accept_cycle[tag][request] - response;
    $display("NOTE %s: store after %s transferred at edge t+%0d of the response at t, expected t+%0d",
             thread_name(tag), name, seen, RESPONSE_TO_ISSUE + between + ISSUE_TO_PORT);
    if (seen != longint'(RESPONSE_TO_ISSUE + between + ISSUE_TO_PORT))
      fail($sformatf("%s: store after %s transferred at edge t+%0d of the load's response, not t+%0d",
                     thread_name(tag), name, seen, RESPONSE_TO_ISSUE + between + ISSUE_TO_PORT));
  endtask

  // A jump whose first refill request is decided in the cycle after another thread's
  // swap. The other thread of the engine was served last, no waiting thread follows it
  // in the turn, and the jump's thread goes first as the one that waits for its first
  // pair (pec_cluster specification, section 6.7). The other thread's response comes
  // one edge after the jump thread's, so it issues one instruction in the cycle after
  // the jump and its store, a swap, in the next; its own timing shows that it did.
  task automatic swap_sample(int tag, int other, longint request, longint other_request);
    if (request < 1 || other_request < 1 || !response_edge[tag].exists(request - 1)
        || !response_edge[other].exists(other_request - 1)) begin
      fail($sformatf("%s: swap probe responses not seen", thread_name(tag)));
      return;
    end
    if (response_edge[other][other_request - 1] != response_edge[tag][request - 1] + 1) begin
      fail($sformatf("%s: swap probe not set up, the response of %s came %0d edges after its own, not 1",
                     thread_name(tag), thread_name(other),
                     response_edge[other][other_request - 1] - response_edge[tag][request - 1]));
      return;
    end
    issue_sample(other, AFTER_ONE, other_request);
    issue_sample(tag, AFTER_JUMP, request);
  endtask

  // ----------------------------------------------------------------
  // Control-store writes against shared reads
  // ----------------------------------------------------------------

  // One thread on each engine jumps to the same pair after the response to its held
  // load, and the responses follow each other, so the engines ask for the pair in
  // consecutive cycles. Two packets write the pair's bank: one to another row and one
  // to the pair itself, which changes its first word. A write accepted at edge k holds
  // the bank in cycle k+1, so engines that wait through it are granted together in
  // the next free cycle and share one read. All of this follows from port edges: an
  // engine's first refill after the jump is granted RESPONSE_TO_ISSUE + TAKEN_TO_ISSUE
  // - REFILL_LOOP cycles after its response unless a write holds the bank, the engines
  // ask for the same pair, so none waits for another, and a refill granted in cycle g
  // transfers at edge g+1. It reads the old word of a write accepted at edge k if g is
  // k or earlier and the new one otherwise (section 7.4). An engine that sees the other
  // word got a stale pair, and one that executes neither word was given another row.
  task automatic shared_sample(int thread, longint header, logic [63:0] requests);
    longint written   [SHARED_WRITES];
    longint changed;
    longint ready_at  [SHARED_ENGINES];
    longint granted   [SHARED_ENGINES];
    int     tag;
    longint request;
    int     expected;
    int     sharers;
    int     waiting;
    bit     is_write;
    bit     first;
    if (header + SHARED_WRITES + 1 >= beat_cycle.size()) begin
      fail($sformatf("shared-read probe: write beats from %0d not seen", header));
      return;
    end

    // word beats of the two packets, each behind its header
    for (int index = 0; index < SHARED_WRITES; index++)
      written[index] = beat_cycle[header + 1 + index + index / 2] + 1;
    changed = beat_cycle[header + SHARED_CHANGED];

    for (int engine = 0; engine < SHARED_ENGINES; engine++) begin
      tag = engine * 8 + thread;
      request = longint'(requests[16 * engine +: 16]);
      if (!choice_result[tag].exists(request) || !response_edge[tag].exists(request - 1)) begin
        fail($sformatf("%s: shared-read probe request %0d not seen", thread_name(tag), request));
        return;
      end
      ready_at[engine] = response_edge[tag][request - 1] + RESPONSE_TO_ISSUE + TAKEN_TO_ISSUE - REFILL_LOOP;
      granted[engine] = ready_at[engine];
      do begin
        is_write = 1'b0;
        for (int index = 0; index < SHARED_WRITES; index++)
          if (written[index] == granted[engine])
            is_write = 1'b1;
        if (is_write)
          granted[engine]++;
      end while (is_write);
    end

    for (int engine = 0; engine < SHARED_ENGINES; engine++) begin
      tag = engine * 8 + thread;
      request = longint'(requests[16 * engine +: 16]);
      expected = granted[engine] > changed ? 1 : 0;
      if (choice_result[tag][request] != expected)
        fail($sformatf("%s: refill granted in cycle %0d read the %s word of a write accepted at edge %0d",
                       thread_name(tag), granted[engine], expected ? "old" : "new", changed));
    end

    // cases met: a shared read with a write in the cycle before or after it, and a
    // write in a cycle in which two or more engines wait for the same pair
    for (int engine = 0; engine < SHARED_ENGINES; engine++) begin
      sharers = 0;
      first = 1'b1;
      for (int other = 0; other < SHARED_ENGINES; other++) begin
        if (granted[other] == granted[engine])
          sharers++;
        if (other < engine && granted[other] == granted[engine])
          first = 1'b0;
      end
      if (sharers < 2 || !first)
        continue;
      for (int index = 0; index < SHARED_WRITES; index++) begin
        if (written[index] == granted[engine] - 1)
          shared_before++;
        if (written[index] == granted[engine] + 1)
          shared_after++;
      end
    end
    for (int index = 0; index < SHARED_WRITES; index++) begin
      waiting = 0;
      for (int engine = 0; engine < SHARED_ENGINES; engine++)
        if (ready_at[engine] <= written[index] && written[index] < granted[engine])
          waiting++;
      if (waiting >= 2)
        shared_during++;
    end
    shared_points++;
  endtask

  task automatic shared_cover();
    $display("NOTE %0d shared-read probes: %0d shared reads with a write one cycle before, %0d with one a cycle after, %0d writes while two or more engines waited",
             shared_points, shared_before, shared_after, shared_during);
    if (shared_before == 0 || shared_after == 0 || shared_during == 0)
      fail("shared-read probe missed a write before, after or during a shared read");
  endtask

  // ----------------------------------------------------------------
  // Control-store writes of other rows against shared reads
  // ----------------------------------------------------------------

  // The stimulus of the probe above, with both packets to other rows of the pair's
  // bank, so every engine must run the pair's own words whatever the writes do. A write
  // accepted at edge k holds the bank in cycle k+1, or in the cycle after the write
  // ahead of it in the decoder, and no refill of the bank is granted in that cycle. The
  // engines that wait through it are granted together in the next free cycle. With
  // store_yields set, a write finding a refill of thread 0 at its bank yields instead,
  // unless it yielded in the cycle before. The waiting engines are then granted, and
  // the write and every write behind it in the decoder move one cycle on (pec_cluster
  // interface, section 6.3, rule 9). Each engine's store issues REFILL_LOOP cycles after its grant and
  // reaches the port ISSUE_TO_PORT cycles later, and the port takes one store per edge
  // in a free order, so the sorted store edges follow from the grants.
  task automatic store_shared_sample(int thread, longint header, logic [63:0] requests);
    longint accepted   [SHARED_WRITES];
    longint slot       [SHARED_WRITES];
    longint held       [SHARED_WRITES];
    longint ready_at   [SHARED_ENGINES];
    longint granted    [SHARED_ENGINES];
    longint due        [$];
    longint seen       [$];
    longint first;
    longint request;
    int     tag;
    int     next_write;
    int     left;
    int     waiting;
    int     sharers;
    bit     yielded;
    bit     yield_now;
    bit     write_now;
    string  text;
    if (header + SHARED_WRITES + 1 >= beat_cycle.size()) begin
      fail($sformatf("store_shared: write beats from %0d not seen", header));
      return;
    end

    // word beats of the two packets, each behind its header
    for (int index = 0; index < SHARED_WRITES; index++)
      accepted[index] = beat_cycle[header + 1 + index + index / 2];

    first = accepted[0] + 1;
    for (int engine = 0; engine < SHARED_ENGINES; engine++) begin
      tag = engine * 8 + thread;
      request = longint'(requests[16 * engine +: 16]);
      if (request >= accept_cycle[tag].size() || !response_edge[tag].exists(request - 1)) begin
        fail($sformatf("%s: store_shared request %0d not seen", thread_name(tag), request));
        return;
      end
      ready_at[engine] = response_edge[tag][request - 1] + RESPONSE_TO_ISSUE + TAKEN_TO_ISSUE - REFILL_LOOP;
      granted[engine] = -1;
      seen.push_back(accept_cycle[tag][request]);
      if (ready_at[engine] < first)
        first = ready_at[engine];
    end

    // the bank cycle by cycle
    next_write = 0;
    left = SHARED_ENGINES;
    yielded = 1'b0;
    slot[0] = accepted[0] + 1;
    for (longint at = first; left > 0 || next_write < SHARED_WRITES; at++) begin
      if (at > first + STORE_SCAN_LIMIT) begin
        fail("store_shared: grants not resolved");
        return;
      end
      waiting = 0;
      for (int engine = 0; engine < SHARED_ENGINES; engine++)
        if (granted[engine] < 0 && ready_at[engine] <= at)
          waiting++;
      yield_now = 1'b0;
      write_now = 1'b0;
      if (next_write < SHARED_WRITES && slot[next_write] == at) begin
        if (store_yields && waiting > 0 && !yielded) begin
          yield_now = 1'b1;
          slot[next_write]++;
          store_yield_count++;
          if (waiting >= 2)
            store_yield_shared++;
        end else begin
          write_now = 1'b1;
          held[next_write] = at;
          if (waiting >= 2)
            store_write_during++;
          next_write++;
          if (next_write < SHARED_WRITES)
            slot[next_write] = accepted[next_write] + 1 > at + 1 ? accepted[next_write] + 1 : at + 1;
        end
      end
      if (!write_now) begin
        for (int engine = 0; engine < SHARED_ENGINES; engine++) begin
          if (granted[engine] < 0 && ready_at[engine] <= at) begin
            granted[engine] = at;
            left--;
          end
        end
      end
      yielded = yield_now;
    end

    // stores at the port, one per edge from the earliest
    for (int engine = 0; engine < SHARED_ENGINES; engine++) begin
      due.push_back(granted[engine] + REFILL_LOOP + ISSUE_TO_PORT);
      if (granted[engine] - ready_at[engine] > store_longest_wait)
        store_longest_wait = granted[engine] - ready_at[engine];
    end
    due.sort();
    seen.sort();
    for (int index = 1; index < SHARED_ENGINES; index++)
      if (due[index] <= due[index - 1])
        due[index] = due[index - 1] + 1;
    text = "";
    for (int engine = 0; engine < SHARED_ENGINES; engine++)
      text = {text, $sformatf(" engine %0d ready %0d granted %0d,", engine, ready_at[engine], granted[engine])};
    for (int index = 0; index < SHARED_ENGINES; index++) begin
      if (seen[index] != due[index]) begin
        fail($sformatf("store_shared: store %0d of the pair at edge %0d, expected %0d, writes at %0d %0d %0d %0d,%s",
                       index, seen[index], due[index], held[0], held[1], held[2], held[3], text));
        break;
      end
    end

    // cases met: reads shared by two or more engines with a write in the cycle before
    // or after, and writes held while two or more engines waited
    for (int engine = 0; engine < SHARED_ENGINES; engine++) begin
      sharers = 0;
      for (int other = 0; other < SHARED_ENGINES; other++)
        if (granted[other] == granted[engine])
          sharers++;
      if (sharers < 2)
        continue;
      for (int other = 0; other < engine; other++)
        if (granted[other] == granted[engine])
          sharers = 0;
      if (sharers == 0)
        continue;
      store_shared_reads++;
      for (int index = 0; index < SHARED_WRITES; index++) begin
        if (held[index] == granted[engine] - 1)
          store_write_before++;
        if (held[index] == granted[engine] + 1)
          store_write_after++;
      end
    end
    store_points++;
  endtask

  task automatic store_shared_cover();
    $display("NOTE %0d store_shared samples, writes %s", store_points,
             store_yields ? "yield to thread 0" : "hold their bank");
    $display("FIGURE store_shared_reads %0d", store_shared_reads);
    $display("FIGURE store_write_before %0d", store_write_before);
    $display("FIGURE store_write_after %0d", store_write_after);
    $display("FIGURE store_write_during %0d", store_write_during);
    $display("FIGURE store_yields %0d", store_yield_count);
    $display("FIGURE store_yields_shared %0d", store_yield_shared);
    $display("FIGURE store_longest_wait %0d", store_longest_wait);
    if (store_shared_reads == 0 || store_write_before == 0 || store_write_after == 0)
      fail("store_shared: no shared read met a write in the cycle before or after it");
    if (!store_yields && store_write_during == 0)
      fail("store_shared: no write held its bank while two or more engines waited");
    if (store_yields && store_yield_shared == 0)
      fail("store_shared: no write yielded to a read shared by two or more engines");
  endtask

  // ----------------------------------------------------------------
  // Final checks
  // ----------------------------------------------------------------

  task automatic final_checks();
    record_t entry;
    int      entry_variant;
    for (int tag = 0; tag < THREADS; tag++) begin
      advance(tag);
      if (!thread_broken[tag] && stream_position[tag] < stream[tag].size()) begin
        entry = stream[tag][stream_position[tag]];
        fail($sformatf("%s: %0d requests seen, missing request %0d: %s", thread_name(tag),
                       requests_seen[tag], stream_position[tag],
                       entry[119:112] == ENTRY_CUT ? "reset cut"
                         : describe(entry[91], entry[89:88], entry[63:32], entry[31:0])));
      end
    end
    for (int index = 0; index < finals.size(); index++) begin
      entry = finals[index];
      entry_variant = int'(entry[111:104]);
      if (entry_variant != 0 && entry_variant != variant + 1)
        continue;
      if (memory_read(entry[61:32]) !== entry[31:0])
        fail($sformatf("memory word %08h: expected %08h, got %08h", {entry[61:32], 2'b00},
                       entry[31:0], memory_read(entry[61:32])));
    end
    if (pending.size() > 0)
      fail($sformatf("%0d responses still pending at the end", pending.size()));
    $display("NOTE %0d requests checked, %0d memory words compared, %0d beats taken, %0d cycles",
             requests_total, finals.size(), beats_accepted, cycle);
  endtask

  // ----------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------

  initial begin
    string   file_name;
    int      handle;
    record_t entry;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "isa";
    for (int tag = 0; tag < THREADS; tag++) begin
      stream_position[tag] = 0;
      sync_passed[tag] = 0;
      thread_broken[tag] = 1'b0;
      owed[tag] = 1'b0;
      hold[tag] = 1'b0;
      requests_seen[tag] = 0;
    end
    for (int order = 0; order < ORDERS; order++) begin
      order_mips[order] = 0.0;
      order_measured[order] = 1'b0;
    end
    for (int tag = 0; tag < THREADS; tag++) begin
      probe_transfer[tag] = 0;
      probe_store[tag] = 0;
      start_latency[tag] = -1;
      probe_measured[tag] = 1'b0;
    end
    $display("NOTE test %s, clock period %0.3f ns", test_name, period_ns);

    // Case file
    file_name = {"tests/cases/", test_name, ".hex"};
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s not found", file_name));
    end else begin
      $fclose(handle);
      for (int index = 0; index < CASE_RECORDS; index++)
        case_records[index] = '0;
      $readmemh(file_name, case_records);
    end
    for (int index = 0; index < CASE_RECORDS; index++) begin
      entry = case_records[index];
      if ($isunknown(entry) || entry[127:120] == RECORD_END)
        break;
      case (entry[127:120])
        RECORD_SCRIPT:  script.push_back(entry);
        RECORD_MEMORY:  memory[entry[61:32]] = entry[31:0];
        RECORD_REQUEST: stream[int'(entry[100:96])].push_back(entry);
        RECORD_FINAL:   finals.push_back(entry);
        RECORD_SETTING: watchdog_limit = longint'(entry[63:0]);
        default:        fail($sformatf("unknown record %h at line %0d", entry[127:120], index));
      endcase
    end
    if (script.size() == 0)
      fail("case file holds no script");

    // Power-up reset, released mid-cycle
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    repeat (10) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    rise_cycle = cycle;
    reset_done = 1'b1;
    quiet_after_reset = 1'b1;
    ready_seen_after_reset = 1'b0;
    first_beat_pending = 1'b1;

    phase = "script";
    if (errors == 0)
      run_script();
    phase = "end";
    if (!finished) begin
      final_checks();
      finished = 1'b1;
      $finish;
    end
  end

  // ----------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------

  initial begin
    wait (reset_done);
    while (cycle < watchdog_limit && !finished)
      @(posedge clk);
    if (!finished) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_limit));
      for (int tag = 0; tag < THREADS; tag++)
        if (owed[tag] || stream_position[tag] < stream[tag].size())
          $display("NOTE %s: %0d requests seen, position %0d of %0d, owed %0d, synced %0d",
                   thread_name(tag), requests_seen[tag], stream_position[tag],
                   stream[tag].size(), owed[tag], sync_passed[tag]);
      finished = 1'b1;
      $finish;
    end
  end

  final begin
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
  end

endmodule
