// ------------------------------------------------------------------
// pec_refill_crossbar_tb.sv  refill crossbar and control store: grants and returns
// ------------------------------------------------------------------
//
// The refill crossbar with its four bank arbiters and the control store with the kit's
// SRAM models. The bench stands in for the four engines' refill request registers and
// for the configuration decoder's store writes.
//
// Rule checked in every cycle, written here apart from the RTL (*pec_cluster
// interface*, section 8; *pec_cluster specification*, section 7.2):
//   - each bank keeps the last engine that won its round robin, engine 0 after reset,
//     so its rotation starts at engine 1 (the RTL's start; the interface leaves the order
//     between engines free);
//   - the winner is the first engine in the rotation after the last winner that asks
//     the bank, and the engines after it in the rotation that ask the bank for the same
//     pair are granted with it, up to the first engine that asks the bank for another
//     pair; engines that ask other banks are passed over;
//   - the last winner moves to the winner in a cycle that grants;
//   - a store write to a bank grants no engine of that bank in its cycle and leaves the
//     last winner in place.
// fill_req_ready is compared with that rule in the middle of every cycle. Each grant of
// cycle g must return in cycle g+2 (fill_rsp_valid loaded two edges after the grant is
// taken), with the request's thread and the row of the bank as a copy kept here holds it
// at the read, that is with every write of a cycle before g and none of a later one.
// A return that no grant is owed fails. An engine may wait at most three grant cycles of
// its bank, not counting the bank's write cycles.
//
// The engines hold a request until it is granted, as the prefetch unit does, and load
// the next one at the edge that takes the grant.
//
// Phases: reset; every row of every bank written once, one word a cycle in load-packet
// order; directed cases (the four-engine case 5, 9, 5, 5 of bank 1 from both rotation
// starts, passed-over engines, a read shared by four, the winner's partner granted again,
// writes in, before and after the cycle of a shared read, a load packet's two writes to a
// pair, writes to other banks and rows); a reset with grants in flight; then blocks of 500
// cycles of random requests (two rows a bank, one bank, four engines stepping through
// one loop of pairs a few cycles apart, any pair, sparse) with load packets of one to six
// words and single writes. Directed cases also compare the grants with the expected
// masks written out below and the returned words with the words written.
//
// Plusargs: +seed=N (1) for the random phase, +cycles=N (200000) random cycles,
// +directed=0 to leave the directed cases out (1), +period_ns=P (7.5).
// Output: one ERROR line per mismatch (the run stops after 20), FIGURE lines, and
// BENCH PASS or BENCH FAIL last. A run that does not reach its end, or that misses any of
// the coverage counts checked at the end, fails.
//
// Runs made on the RTL of commit eb0ecff (unchanged up to 35626dd), built with Verilator
// 5.046 with the options of the cluster bench and top module pec_refill_crossbar_tb, from
// the kit's SRAM and cell models, rtl/*.sv and this file (build about 20 s, run 1.2 s):
//   +seed=1: BENCH PASS. 202,135 cycles checked (2,087 of them against an expected mask),
//     368,291 grants, 42,462 of them served by another engine's read, 870 reads shared by
//     four, 15,198 requests for the winner's pair cut off by another pair, 9,806 grants past
//     an engine that asked another bank or nothing, 17,177 requests held by a write,
//     610 shared reads in the cycle after a write to their row and 214 writes in the cycle
//     after a shared read of their row, 23,814 writes, 368,283 returns checked and 8 cut off
//     by the reset, longest wait 8 cycles
//   +seed=2 and +seed=3: BENCH PASS, 369,949 and 355,048 grants
//   the four-state simulator, +seed=1 and +seed=2: BENCH PASS in about 6 s, with the
//     same figures as the runs above
// Altered copies, each made in a scratch folder outside the repository from the file
// named and run with the rest of the RTL unchanged, +seed=1, all BENCH FAIL at the error
// limit; the first mismatch is given for the full run and for +directed=0, which runs the
// fill, the reset and the random traffic only:
//   plain round robin: pec_bank_arbiter.sv with grant = engine_grant & {4{~store_write}}
//     [directed 5 9 5 5 after reset, cycle 2049] fill_req_ready 0100, rule gives 1101
//     [reset, cycle 2048] fill_req_ready 0110, rule gives 1111
//   shared with every engine asking the winner's pair: pec_bank_arbiter.sv with
//   shared_grant[engine] = request[engine] & |(engine_grant & same_row[engine])
//     [directed 5 9 5 5 from engine 0, cycle 2055] fill_req_ready 1101, rule gives 0001
//     [random, cycle 2264] fill_req_ready 1010, rule gives 0010
//   write not blocking: pec_bank_arbiter.sv with grant = shared_grant
//     [directed write during, cycle 2087] fill_req_ready 1100, rule gives 0000
//     [random, cycle 2663] fill_req_ready 0010, rule gives 0000
//   last winner moved to the last engine granted in the rotation instead of the winner
//     [directed partner again, cycle 2077] fill_req_ready 0100, rule gives 0010
//     [random, cycle 2444] fill_req_ready 0110, rule gives 0101
//   row compare ignored in the arbiter, every requester of the bank granted
//     [directed 5 9 5 5 after reset, cycle 2048] fill_req_ready 1111, rule gives 0010
//     [reset, cycle 2054] fill_req_ready 1011, rule gives 0010
//   rows compared on fill_req_addr[9:3] in pec_refill_crossbar.sv
//     [directed partner again, cycle 2076] fill_req_ready 0111, rule gives 0011
//     [reset, cycle 2054] fill_req_ready 1011, rule gives 0010
// The plain round robin and the write that does not block also failed in the four-state
// simulator, with the same first mismatch.

`timescale 1ns/1ps

module pec_refill_crossbar_tb;

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------

  localparam int ENGINES       = 4;
  localparam int BANKS         = 4;
  localparam int ROWS          = 256;
  localparam int ERROR_LIMIT   = 20;
  localparam int RETURN_CYCLES = 2;     // grant in cycle g, return in cycle g+2
  localparam int GRANT_CYCLES  = 3;     // longest wait in grant cycles of the bank
  localparam int BLOCK_CYCLES  = 500;   // cycles of one random pattern
  localparam int SETTLE_LIMIT  = 40;

  // random request patterns
  localparam int MODE_HOT      = 0;     // two rows a bank
  localparam int MODE_BANK     = 1;     // three rows of one bank
  localparam int MODE_LOOP     = 2;     // engines stepping through one loop of pairs
  localparam int MODE_ANY      = 3;     // any pair
  localparam int MODE_SPARSE   = 4;     // two rows a bank, few requests
  localparam int MODES         = 5;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       fill_req_valid = '0;
  logic [3:0]       fill_req_ready;
  logic [3:0][9:0]  fill_req_addr = '0;
  logic [3:0][2:0]  fill_req_thread = '0;
  logic [3:0]       fill_rsp_valid;
  logic [3:0][2:0]  fill_rsp_thread;
  logic [3:0][63:0] fill_rsp_data;
  logic [3:0]       store_write = '0;
  logic [7:0]       store_row = '0;
  logic [31:0]      store_word = '0;
  logic             store_half = 1'b0;
  logic [3:0]       bank_access;
  logic [3:0][7:0]  bank_addr;
  logic [3:0]       read_valid;
  logic [3:0][63:0] read_data;

  pec_refill_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_req_thread (fill_req_thread),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_thread (fill_rsp_thread),
    .fill_rsp_data   (fill_rsp_data),
    .store_write     (store_write),
    .store_row       (store_row),
    .bank_access     (bank_access),
    .bank_addr       (bank_addr),
    .read_valid      (read_valid),
    .read_data       (read_data)
  );

  pec_control_store u_store (
    .clk         (clk),
    .scan_en     (1'b0),
    .bank_access (bank_access),
    .bank_write  (store_write),
    .bank_addr   (bank_addr),
    .write_word  (store_word),
    .write_half  (store_half),
    .read_valid  (read_valid),
    .read_data   (read_data)
  );

  // ----------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------

  typedef struct {
    longint      due;
    logic [2:0]  thread;
    logic [63:0] data;
    logic [9:0]  pair;
  } return_t;

  real         period_ns     = 7.5;
  longint      seed          = 1;
  int          random_cycles = 200000;
  int          directed      = 1;
  longint      cycle         = 0;
  int          errors        = 0;
  bit          finished      = 1'b0;
  bit          completed     = 1'b0;
  string       phase         = "start";
  string       case_name     = "";

  // the engines' refill request registers
  bit          ask_valid     [ENGINES];
  logic [9:0]  ask_pair      [ENGINES];
  logic [2:0]  ask_thread    [ENGINES];
  longint      ask_since     [ENGINES];
  int          ask_writes    [ENGINES];   // write cycles of its bank while it waits

  // the store write of the coming cycle
  bit          write_valid   = 1'b0;
  int          write_bank    = 0;
  logic [7:0]  write_row     = '0;
  bit          write_half    = 1'b0;
  logic [31:0] write_word    = '0;

  // reference: last winner of each bank and a copy of the banks
  int          last_winner   [BANKS];
  logic [63:0] store_copy    [BANKS][ROWS];
  longint      write_cycle   [BANKS][ROWS];
  longint      shared_cycle  [BANKS][ROWS];

  return_t     due_returns   [ENGINES][$];
  logic [63:0] returned_data [ENGINES];
  longint      returned_at   [ENGINES];

  // random phase
  longint unsigned rng       = 64'h9E37_79B9_7F4A_7C15;
  int          mode          = MODE_HOT;
  int          ask_percent   = 100;
  int          write_permille = 0;
  logic [7:0]  hot_row       [BANKS][3];
  int          loop_base     = 0;
  int          loop_length   = 16;
  int          loop_step     [ENGINES];
  int          packet_words  = 0;
  int          packet_word   = 0;

  // figures
  longint      cycles_checked        = 0;
  longint      grants_checked        = 0;
  longint      shared_grants         = 0;
  longint      reads_shared_by_four  = 0;
  longint      cut_off_waits         = 0;
  longint      passed_over_grants    = 0;
  longint      write_blocked_waits   = 0;
  longint      shared_after_write    = 0;
  longint      write_after_shared    = 0;
  longint      grants_taken          = 0;
  longint      returns_checked       = 0;
  longint      returns_cut_by_reset  = 0;
  longint      writes_made           = 0;
  longint      directed_cycles       = 0;
  int          longest_wait          = 0;

  // ----------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s%s, cycle %0d, %0t] %s", phase, case_name == "" ? "" : {" ", case_name},
             cycle, $realtime, message);
    if (errors >= ERROR_LIMIT && !finished) begin
      $display("ERROR error limit reached, run stopped");
      finished = 1'b1;
      $finish;
    end
  endfunction

  function automatic string requests_text();
    string text = "";
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (ask_valid[engine])
        text = {text, $sformatf(" e%0d:p%0d/b%0d", engine, ask_pair[engine], ask_pair[engine] % BANKS)};
      else
        text = {text, $sformatf(" e%0d:-", engine)};
    end
    if (write_valid)
      text = {text, $sformatf(" write b%0d r%0d", write_bank, write_row)};
    return $sformatf("requests%s, last winners %0d %0d %0d %0d", text, last_winner[0],
                     last_winner[1], last_winner[2], last_winner[3]);
  endfunction

  // ----------------------------------------------------------------
  // Random numbers, the same sequence in every simulator
  // ----------------------------------------------------------------

  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  // ----------------------------------------------------------------
  // Reference rule
  // ----------------------------------------------------------------

  function automatic int bank_of(logic [9:0] pair);
    return int'(pair[1:0]);
  endfunction

  function automatic int row_of(logic [9:0] pair);
    return int'(pair[9:2]);
  endfunction

  function automatic bit asks(int engine, int bank);
    return ask_valid[engine] && bank_of(ask_pair[engine]) == bank;
  endfunction

  // Grants of one bank in this cycle and their winner (-1 without a request)
  function automatic logic [3:0] rule_grants(int bank, output int winner);
    logic [3:0] grants = '0;
    int         engine;
    bit         cut = 1'b0;
    winner = -1;
    for (int step = 1; step <= ENGINES; step++) begin
      engine = (last_winner[bank] + step) % ENGINES;
      if (!asks(engine, bank))
        continue;
      if (winner < 0)
        winner = engine;
      else if (ask_pair[engine] != ask_pair[winner])
        cut = 1'b1;
      if (!cut)
        grants[engine] = 1'b1;
    end
    if (write_valid && write_bank == bank)
      grants = '0;
    return grants;
  endfunction

  // ----------------------------------------------------------------
  // Engines and writes
  // ----------------------------------------------------------------

  function automatic void ask(int engine, logic [9:0] pair, logic [2:0] thread);
    if (ask_valid[engine]) begin
      fail($sformatf("bench: engine %0d asked while its request waits", engine));
      return;
    end
    ask_valid[engine]  = 1'b1;
    ask_pair[engine]   = pair;
    ask_thread[engine] = thread;
    ask_since[engine]  = cycle;
    ask_writes[engine] = 0;
  endfunction

  function automatic logic [9:0] pair_at(int bank, int row);
    return 10'((row << 2) | bank);
  endfunction

  // One word of a load packet: word address w is pair w / 2, half w % 2
  function automatic void write_next_cycle(int word_address, logic [31:0] word);
    logic [9:0] pair = 10'(word_address >> 1);
    write_valid = 1'b1;
    write_bank  = bank_of(pair);
    write_row   = 8'(row_of(pair));
    write_half  = word_address[0];
    write_word  = word;
  endfunction

  function automatic logic [31:0] stored_word(int word_address);
    logic [9:0] pair = 10'(word_address >> 1);
    logic [63:0] row = store_copy[bank_of(pair)][row_of(pair)];
    return word_address[0] ? row[63:32] : row[31:0];
  endfunction

  // ----------------------------------------------------------------
  // One cycle
  // ----------------------------------------------------------------

  // Returns due in the cycle, then the requests and the write of the cycle
  function automatic void start_cycle();
    for (int engine = 0; engine < ENGINES; engine++) begin
      bit due = due_returns[engine].size() > 0 && due_returns[engine][0].due == cycle;
      if (due_returns[engine].size() > 0 && due_returns[engine][0].due < cycle)
        fail($sformatf("bench: return of engine %0d passed over", engine));
      if (fill_rsp_valid[engine] !== due) begin
        fail($sformatf("engine %0d: fill_rsp_valid %b, expected %b", engine,
                       fill_rsp_valid[engine], due));
      end else if (due) begin
        return_t expected_return = due_returns[engine][0];
        if (fill_rsp_thread[engine] !== expected_return.thread)
          fail($sformatf("engine %0d: pair %0d returned with thread %0d, expected %0d", engine,
                         expected_return.pair, fill_rsp_thread[engine], expected_return.thread));
        if (fill_rsp_data[engine] !== expected_return.data)
          fail($sformatf("engine %0d: pair %0d returned %016h, bank %0d row %0d held %016h",
                         engine, expected_return.pair, fill_rsp_data[engine],
                         bank_of(expected_return.pair), row_of(expected_return.pair),
                         expected_return.data));
        returned_data[engine] = fill_rsp_data[engine];
        returned_at[engine]   = cycle;
        returns_checked++;
      end
      if (due)
        void'(due_returns[engine].pop_front());
    end

    // drive; the address lines of an engine without a request and the write row of a
    // cycle without a write carry noise
    for (int engine = 0; engine < ENGINES; engine++) begin
      fill_req_valid[engine]  = ask_valid[engine];
      fill_req_addr[engine]   = ask_valid[engine] ? ask_pair[engine] : 10'(random32());
      fill_req_thread[engine] = ask_valid[engine] ? ask_thread[engine] : 3'(random32());
    end
    store_write = write_valid ? 4'(1 << write_bank) : 4'b0000;
    store_row   = write_valid ? write_row : 8'(random32());
    store_half  = write_valid ? write_half : 1'(random32());
    store_word  = write_valid ? write_word : random32();
  endfunction

  // Grants in the middle of the cycle, then the bookkeeping of the next edge
  function automatic void check_cycle(int expected);
    logic [3:0] observed;
    logic [3:0] reference = '0;
    logic [3:0] bank_grants [BANKS];
    int         winner      [BANKS];
    int         bank;
    int         wait_cycles;

    // grants
    observed = fill_req_ready;
    for (bank = 0; bank < BANKS; bank++) begin
      bank_grants[bank] = rule_grants(bank, winner[bank]);
      reference |= bank_grants[bank];
    end
    cycles_checked++;
    if (observed !== reference)
      fail($sformatf("fill_req_ready %b, rule gives %b (%s)", observed, reference, requests_text()));
    if (expected >= 0) begin
      directed_cycles++;
      if (observed !== 4'(expected))
        fail($sformatf("fill_req_ready %b, case expects %b (%s)", observed, 4'(expected),
                       requests_text()));
      if (reference !== 4'(expected))
        fail($sformatf("bench: rule gives %b, case expects %b", reference, 4'(expected)));
    end
    for (int engine = 0; engine < ENGINES; engine++)
      if (observed[engine] === 1'bx || observed[engine] === 1'bz)
        observed[engine] = 1'b0;

    // coverage of the rule
    for (bank = 0; bank < BANKS; bank++) begin
      int granted_here = 0;
      int row;
      if (winner[bank] < 0)
        continue;
      row = row_of(ask_pair[winner[bank]]);
      for (int engine = 0; engine < ENGINES; engine++)
        if (bank_grants[bank][engine])
          granted_here++;
      grants_checked += granted_here;
      if (granted_here > 1) begin
        shared_grants += granted_here - 1;
        if (granted_here == ENGINES)
          reads_shared_by_four++;
        if (write_cycle[bank][row] == cycle - 1)
          shared_after_write++;
        shared_cycle[bank][row] = cycle;
      end
      if (granted_here > 0) begin
        bit cut = 1'b0;
        bit gap = 1'b0;
        for (int step = 1; step < ENGINES; step++) begin
          int engine = (winner[bank] + step) % ENGINES;
          if (engine == (last_winner[bank] + 1) % ENGINES)
            break;
          if (!asks(engine, bank)) begin
            gap = 1'b1;
            continue;
          end
          if (ask_pair[engine] != ask_pair[winner[bank]])
            cut = 1'b1;
          else if (cut)
            cut_off_waits++;
          else if (gap)
            passed_over_grants++;
        end
      end
      for (int engine = 0; engine < ENGINES; engine++)
        if (asks(engine, bank) && write_valid && write_bank == bank)
          write_blocked_waits++;
    end

    // book the grants that the engines take
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (observed[engine] && !ask_valid[engine])
        fail($sformatf("engine %0d granted without a request", engine));
      if (!(observed[engine] && ask_valid[engine]))
        continue;
      bank = bank_of(ask_pair[engine]);
      due_returns[engine].push_back('{due: cycle + RETURN_CYCLES, thread: ask_thread[engine],
                                      data: store_copy[bank][row_of(ask_pair[engine])],
                                      pair: ask_pair[engine]});
      wait_cycles = int'(cycle - ask_since[engine]);
      grants_taken++;
      if (wait_cycles > longest_wait)
        longest_wait = wait_cycles;
      if (wait_cycles - ask_writes[engine] > GRANT_CYCLES)
        fail($sformatf("engine %0d granted pair %0d after %0d cycles, %0d of them write cycles",
                       engine, ask_pair[engine], wait_cycles, ask_writes[engine]));
      ask_valid[engine] = 1'b0;
    end

    // engines still waiting count the write cycles of their bank
    for (int engine = 0; engine < ENGINES; engine++)
      if (asks(engine, write_bank) && write_valid)
        ask_writes[engine]++;

    // the write lands at the next edge
    if (write_valid) begin
      if (write_half)
        store_copy[write_bank][write_row][63:32] = write_word;
      else
        store_copy[write_bank][write_row][31:0] = write_word;
      if (shared_cycle[write_bank][write_row] == cycle - 1)
        write_after_shared++;
      write_cycle[write_bank][write_row] = cycle;
      writes_made++;
    end
    write_valid = 1'b0;

    // the last winners move
    for (bank = 0; bank < BANKS; bank++)
      if (bank_grants[bank] != 4'b0000)
        last_winner[bank] = winner[bank];
  endfunction


  function automatic bit busy();
    for (int engine = 0; engine < ENGINES; engine++)
      if (ask_valid[engine] || due_returns[engine].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void expect_word(int engine, logic [31:0] word, bit high, string what);
    logic [31:0] got = high ? returned_data[engine][63:32] : returned_data[engine][31:0];
    if (got !== word)
      fail($sformatf("engine %0d returned %08h in the %s half, expected the %s word %08h", engine,
                     got, high ? "high" : "low", what, word));
  endfunction

  // Reset asserted in the middle of a cycle with grants taken and returns owed: the
  // crossbar returns nothing more and every bank's rotation starts again at engine 1.
  function automatic void assert_reset();
    rst_n = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      ask_valid[engine] = 1'b0;
      returns_cut_by_reset += due_returns[engine].size();
      due_returns[engine].delete();
    end
    for (int bank = 0; bank < BANKS; bank++)
      last_winner[bank] = 0;
  endfunction

  // ----------------------------------------------------------------
  // Random traffic
  // ----------------------------------------------------------------

  function automatic logic [9:0] random_pair(int engine);
    int bank;
    case (mode)
      MODE_HOT, MODE_SPARSE: begin
        bank = below(BANKS);
        return pair_at(bank, hot_row[bank][below(2)]);
      end
      MODE_BANK: return pair_at(loop_base % BANKS, hot_row[loop_base % BANKS][below(3)]);
      MODE_LOOP: return 10'(loop_base + (loop_step[engine] % loop_length));
      default:   return 10'(random32());
    endcase
  endfunction

  function automatic void new_block();
    mode = below(MODES);
    ask_percent = mode == MODE_SPARSE ? 10 + below(20) : 40 + below(61);
    case (below(4))
      0: write_permille = 0;
      1: write_permille = 5;
      2: write_permille = 30;
      default: write_permille = 120;
    endcase
    for (int bank = 0; bank < BANKS; bank++)
      for (int index = 0; index < 3; index++)
        hot_row[bank][index] = 8'(random32());
    loop_base   = below(1024);
    loop_length = 8 + below(25);
    for (int engine = 0; engine < ENGINES; engine++)
      loop_step[engine] = 0;
  endfunction

  // Requests and writes of one random cycle. In the loop pattern engine e joins a few
  // cycles after engine e-1. Load packets of one to six words go to a pair in use.
  // Random numbers are drawn one a statement, because the order in which the arguments
  // of one call are evaluated differs between simulators.
  function automatic void random_cycle(int count);
    logic [9:0] pair;
    logic [2:0] thread;
    int         engine_drawn;
    if (count % BLOCK_CYCLES == 0)
      new_block();
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (ask_valid[engine] || below(100) >= ask_percent)
        continue;
      if (mode == MODE_LOOP && count % BLOCK_CYCLES < 3 * engine + below(2))
        continue;
      pair   = random_pair(engine);
      thread = 3'(random32());
      ask(engine, pair, thread);
      loop_step[engine]++;
    end
    if (packet_words > 0) begin
      write_next_cycle(packet_word, random32());
      packet_word = (packet_word + 1) % (2 * BANKS * ROWS);
      packet_words--;
    end else if (below(1000) < write_permille) begin
      engine_drawn = below(ENGINES);
      pair         = random_pair(engine_drawn);
      packet_word  = 2 * int'(pair);
      packet_word += below(2);
      packet_words = below(6);
      write_next_cycle(packet_word, random32());
      packet_word = (packet_word + 1) % (2 * BANKS * ROWS);
    end
  endfunction

  // ----------------------------------------------------------------
  // Script
  // ----------------------------------------------------------------

  typedef enum int {
    STEP_PHASE,        // text: phase name
    STEP_CASE,         // text: case name
    STEP_ASK,          // engine a asks pair b for thread c
    STEP_ASK_IF_FREE,  // the same, if engine a has no request waiting
    STEP_WRITE,        // word address a gets word
    STEP_WRITE_NEW,    // word address a gets the inverse of its word, kept in memo b
    STEP_REMEMBER,     // memo b keeps the word at word address a
    STEP_CYCLE,        // one cycle, expected grants a (-1: the rule only)
    STEP_SETTLE,       // cycles until no request waits and no return is due
    STEP_LAST_WINNER,  // the last winner of bank a is engine b
    STEP_EXPECT_WORD,  // engine a's last return holds memo b in its high (c) or low half
    STEP_RESET,        // reset asserted in the middle of the cycle
    STEP_RELEASE,      // reset released
    STEP_RANDOM,       // a random cycles
    STEP_END
  } step_kind_t;

  typedef struct {
    step_kind_t  kind;
    int          a;
    int          b;
    int          c;
    logic [31:0] word;
    string       text;
  } step_t;

  localparam int PLAN_END   = -2;
  localparam int PLAN_RESET = -3;

  step_t       script       [$];
  logic [31:0] memo         [4];
  int          settle_count = 0;
  int          random_count = 0;

  function automatic void add(step_kind_t kind, int a = 0, int b = 0, int c = 0,
                              logic [31:0] word = '0, string text = "");
    script.push_back('{kind: kind, a: a, b: b, c: c, word: word, text: text});
  endfunction

  function automatic void add_case(string name);
    add(STEP_SETTLE);
    add(STEP_CASE, .text(name));
  endfunction

  function automatic void add_ask(int engine, logic [9:0] pair, int thread);
    add(STEP_ASK, engine, int'(pair), thread);
  endfunction

  function automatic void add_cycle(int expected);
    add(STEP_CYCLE, expected);
  endfunction

  // The last winner of a bank set by a lone grant of that engine
  function automatic void add_aim(int bank, int engine);
    add(STEP_SETTLE);
    add_ask(engine, pair_at(bank, 200 + engine), 7);
    add_cycle(1 << engine);
    add(STEP_SETTLE);
    add(STEP_LAST_WINNER, bank, engine);
  endfunction

  function automatic void add_expect(int engine, int slot, bit high, string what);
    add(STEP_EXPECT_WORD, engine, slot, int'(high), '0, what);
  endfunction

  function automatic void build_script();
    int word_address;

    // every row of every bank once, one word a cycle in load-packet order
    add(STEP_PHASE, .text("fill"));
    for (word_address = 0; word_address < 2 * BANKS * ROWS; word_address++) begin
      add(STEP_WRITE, word_address, 0, 0, random32());
      add_cycle(4'b0000);
    end

    if (directed != 0)
      build_directed();
    build_random();
  endfunction

  function automatic void build_directed();
    int word_address;
    add(STEP_PHASE, .text("directed"));

    // Bank 1, pairs 5, 9, 5, 5 on engines 0 to 3. After reset the rotation starts at
    // engine 1: engine 1 wins with pair 9, then engine 2 wins and engines 3 and 0 share.
    add_case("5 9 5 5 after reset");
    add_ask(0, 5, 0); add_ask(1, 9, 1); add_ask(2, 5, 2); add_ask(3, 5, 3);
    add_cycle(4'b0010);
    add_cycle(4'b1101);

    // The same with the rotation starting at engine 0: engine 0, then engine 1, then
    // engines 2 and 3 together
    add_case("5 9 5 5 from engine 0");
    add_aim(1, 3);
    add_ask(0, 5, 4); add_ask(1, 9, 5); add_ask(2, 5, 6); add_ask(3, 5, 7);
    add_cycle(4'b0001);
    add_cycle(4'b0010);
    add_cycle(4'b1100);

    // An engine asking another bank is passed over; the cut is at another pair of the bank
    add_case("passed over");
    add_aim(2, 3);
    add_ask(0, pair_at(2, 17), 1); add_ask(1, pair_at(3, 17), 2);
    add_ask(2, pair_at(2, 17), 3); add_ask(3, pair_at(2, 18), 4);
    add_cycle(4'b0111);
    add_cycle(4'b1000);

    // One read shared by four engines; the last winner is the winner, not the last engine
    add_case("shared by four");
    add_aim(0, 1);
    for (int engine = 0; engine < ENGINES; engine++)
      add_ask(engine, pair_at(0, 33), engine);
    add_cycle(4'b1111);
    add(STEP_SETTLE);
    add(STEP_LAST_WINNER, 0, 2);

    // The winner's partner keeps its place and is granted again while the engine cut off
    // behind it waits; that engine is granted in the third grant cycle
    add_case("partner again");
    add_aim(0, 3);
    add_ask(0, pair_at(0, 40), 0); add_ask(1, pair_at(0, 40), 1); add_ask(2, pair_at(0, 41), 2);
    add_cycle(4'b0011);
    add_ask(1, pair_at(0, 40), 1);
    add_cycle(4'b0010);
    add_cycle(4'b0100);

    // Four engines on four banks
    add_case("four banks");
    for (int engine = 0; engine < ENGINES; engine++)
      add_ask(engine, pair_at((engine + 1) % BANKS, 60 + engine), engine);
    add_cycle(4'b1111);

    // A write in the cycle of a shared read: no grant in that cycle, then both engines in
    // the next one, with the new word
    add_case("write during");
    add_aim(3, 1);
    word_address = 2 * int'(pair_at(3, 70));
    add_ask(2, pair_at(3, 70), 2); add_ask(3, pair_at(3, 70), 3);
    add(STEP_WRITE_NEW, word_address, 0);
    add_cycle(4'b0000);
    add_cycle(4'b1100);
    add(STEP_SETTLE);
    add_expect(2, 0, 1'b0, "new");
    add_expect(3, 0, 1'b0, "new");

    // A write in the cycle before a shared read: new word
    add_case("write before");
    add_aim(3, 1);
    word_address = 2 * int'(pair_at(3, 71)) + 1;
    add(STEP_WRITE_NEW, word_address, 0);
    add_cycle(4'b0000);
    add_ask(2, pair_at(3, 71), 2); add_ask(3, pair_at(3, 71), 3);
    add_cycle(4'b1100);
    add(STEP_SETTLE);
    add_expect(2, 0, 1'b1, "new");
    add_expect(3, 0, 1'b1, "new");

    // A write in the cycle after a shared read: old word
    add_case("write after");
    add_aim(3, 1);
    word_address = 2 * int'(pair_at(3, 72));
    add(STEP_REMEMBER, word_address, 0);
    add_ask(2, pair_at(3, 72), 2); add_ask(3, pair_at(3, 72), 3);
    add_cycle(4'b1100);
    add(STEP_WRITE_NEW, word_address, 1);
    add_cycle(4'b0000);
    add(STEP_SETTLE);
    add_expect(2, 0, 1'b0, "old");
    add_expect(3, 0, 1'b0, "old");

    // A load packet's two words of one pair hold the bank two cycles; the engines waiting
    // for the pair get both new words, and one waiting for another row of the bank follows
    add_case("load packet");
    add_aim(1, 0);
    word_address = 2 * int'(pair_at(1, 80));
    add_ask(1, pair_at(1, 80), 1); add_ask(2, pair_at(1, 80), 2); add_ask(3, pair_at(1, 81), 3);
    add(STEP_WRITE_NEW, word_address, 0);
    add_cycle(4'b0000);
    add(STEP_WRITE_NEW, word_address + 1, 1);
    add_cycle(4'b0000);
    add_cycle(4'b0110);
    add_cycle(4'b1000);
    add(STEP_SETTLE);
    add_expect(1, 0, 1'b0, "new");
    add_expect(2, 0, 1'b0, "new");
    add_expect(1, 1, 1'b1, "new");
    add_expect(2, 1, 1'b1, "new");

    // A write to another bank blocks nothing; a write to another row of the bank blocks
    // its shared read
    add_case("other bank and row");
    add_aim(2, 0);
    add_ask(1, pair_at(2, 90), 1); add_ask(2, pair_at(2, 90), 2);
    add(STEP_WRITE, 2 * int'(pair_at(1, 90)), 0, 0, random32());
    add_cycle(4'b0110);
    add(STEP_SETTLE);
    add_ask(1, pair_at(2, 91), 1); add_ask(2, pair_at(2, 91), 2);
    add(STEP_WRITE, 2 * int'(pair_at(2, 92)), 0, 0, random32());
    add_cycle(4'b0000);
    add_cycle(4'b0110);
    add(STEP_SETTLE);
  endfunction

  // Reset with grants taken and returns owed, then the rotation starts at engine 1 again,
  // then random traffic
  function automatic void build_random();
    add(STEP_PHASE, .text("reset"));
    for (int engine = 0; engine < ENGINES; engine++)
      add_ask(engine, pair_at(engine % 2, 100), engine);
    add_cycle(-1);
    for (int engine = 0; engine < ENGINES; engine++)
      add(STEP_ASK_IF_FREE, engine, int'(pair_at(2, 101)), engine);
    add_cycle(-1);
    add(STEP_RESET);
    repeat (3) add_cycle(4'b0000);
    add(STEP_RELEASE);
    add_ask(0, pair_at(2, 102), 0); add_ask(1, pair_at(2, 103), 1); add_ask(3, pair_at(2, 102), 3);
    add_cycle(4'b0010);
    add_cycle(4'b1001);
    add(STEP_SETTLE);

    add(STEP_PHASE, .text("random"));
    add(STEP_RANDOM, random_cycles);
    add(STEP_SETTLE);
    add(STEP_END);
  endfunction

  // Steps up to the next that takes a cycle: the expected grants of that cycle (-1 for
  // the rule only), PLAN_RESET or PLAN_END
  function automatic int plan_cycle();
    step_t step;
    while (script.size() > 0) begin
      step = script[0];
      case (step.kind)
        STEP_PHASE: begin
          phase     = step.text;
          case_name = "";
        end
        STEP_CASE:        case_name = step.text;
        STEP_ASK:         ask(step.a, 10'(step.b), 3'(step.c));
        STEP_ASK_IF_FREE: if (!ask_valid[step.a]) ask(step.a, 10'(step.b), 3'(step.c));
        STEP_WRITE:       write_next_cycle(step.a, step.word);
        STEP_WRITE_NEW: begin
          memo[step.b] = ~stored_word(step.a);
          write_next_cycle(step.a, memo[step.b]);
        end
        STEP_REMEMBER:    memo[step.b] = stored_word(step.a);
        STEP_LAST_WINNER:
          if (last_winner[step.a] != step.b)
            fail($sformatf("bench: last winner of bank %0d is %0d, not %0d", step.a,
                           last_winner[step.a], step.b));
        STEP_EXPECT_WORD: expect_word(step.a, memo[step.b], step.c != 0, step.text);
        STEP_RELEASE:     rst_n = 1'b1;
        STEP_CYCLE: begin
          void'(script.pop_front());
          return step.a;
        end
        STEP_RESET: begin
          void'(script.pop_front());
          return PLAN_RESET;
        end
        STEP_SETTLE: begin
          if (busy() && settle_count < SETTLE_LIMIT) begin
            settle_count++;
            return -1;
          end
          if (busy())
            fail("bench: requests or returns left after the case");
          settle_count = 0;
        end
        STEP_RANDOM: begin
          if (random_count < step.a) begin
            random_cycle(random_count);
            random_count++;
            return -1;
          end
          random_count = 0;
        end
        default:          return PLAN_END;
      endcase
      void'(script.pop_front());
    end
    return PLAN_END;
  endfunction

  // ----------------------------------------------------------------
  // Figures and coverage
  // ----------------------------------------------------------------

  function automatic void report();
    $display("FIGURE crossbar_cycles_checked %0d", cycles_checked);
    $display("FIGURE crossbar_directed_cycles %0d", directed_cycles);
    $display("FIGURE crossbar_grants_checked %0d", grants_checked);
    $display("FIGURE crossbar_shared_grants %0d", shared_grants);
    $display("FIGURE crossbar_reads_shared_by_four %0d", reads_shared_by_four);
    $display("FIGURE crossbar_cut_off_waits %0d", cut_off_waits);
    $display("FIGURE crossbar_passed_over_grants %0d", passed_over_grants);
    $display("FIGURE crossbar_write_blocked_waits %0d", write_blocked_waits);
    $display("FIGURE crossbar_shared_after_write %0d", shared_after_write);
    $display("FIGURE crossbar_write_after_shared %0d", write_after_shared);
    $display("FIGURE crossbar_writes %0d", writes_made);
    $display("FIGURE crossbar_returns_checked %0d", returns_checked);
    $display("FIGURE crossbar_returns_cut_by_reset %0d", returns_cut_by_reset);
    $display("FIGURE crossbar_longest_wait %0d", longest_wait);
    if (shared_grants == 0 || reads_shared_by_four == 0 || cut_off_waits == 0
        || passed_over_grants == 0 || write_blocked_waits == 0 || shared_after_write == 0
        || write_after_shared == 0 || returns_cut_by_reset == 0)
      fail("coverage: a count above is zero");
    if (returns_checked + returns_cut_by_reset != grants_taken || grants_taken != grants_checked)
      fail($sformatf("%0d grants taken, %0d checked, %0d returns checked, %0d cut by reset",
                     grants_taken, grants_checked, returns_checked, returns_cut_by_reset));
  endfunction

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  // Each cycle is entered 0.2 periods after the edge that starts it: the returns due in
  // it are checked and the requests and the write are driven; 0.4 periods later the
  // grants are compared with the rule and booked, and the write is copied.
  initial begin
    int plan;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    void'($value$plusargs("directed=%d", directed));
    rng ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    for (int engine = 0; engine < ENGINES; engine++) begin
      ask_valid[engine]   = 1'b0;
      returned_at[engine] = -1;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      last_winner[bank] = 0;
      for (int row = 0; row < ROWS; row++) begin
        store_copy[bank][row]   = 'x;
        write_cycle[bank][row]  = -10;
        shared_cycle[bank][row] = -10;
      end
    end
    build_script();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    repeat (4) @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;

    forever begin
      plan = plan_cycle();
      if (plan == PLAN_END)
        break;
      if (plan == PLAN_RESET) begin
        #(period_ns * 0.4);
        assert_reset();
      end else begin
        start_cycle();
        #(period_ns * 0.4);
        check_cycle(plan);
      end
      @(posedge clk);
      cycle++;
      #(period_ns * 0.2);
    end

    phase     = "end";
    case_name = "";
    report();
    completed = 1'b1;
    finished  = 1'b1;
    $finish;
  end

  final begin
    if (errors == 0 && completed) begin
      $display("BENCH PASS");
    end else begin
      if (!completed)
        $display("ERROR run stopped before its end");
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule
