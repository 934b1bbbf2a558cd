=========================
pec_cluster design review
=========================

The architecture plan was reviewed before any design work, by reading the
customer requirement and the plan only. Each fault had to be shown by a
concrete case worked step by step through the plan: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans and the design's own hazards. The plan was then fixed. A second
review of the fixed plan found four more cases (R2-1 to R2-4), which are fixed
as well. The findings, their fixes and the runs that cover them are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 30 18

   * - Number
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With registered handshakes, a round trip of 50 cycles, a four-cycle
       refill loop and return bubbles, the workload reached 0.85 to 0.86
       instructions per cycle per engine (453 to 459 MIPS) against 0.90
     - serious
     - Unregistered ready, a 46-cycle round trip, a three-cycle refill loop into
       the prefetch buffer, returns through a write buffer, readiness one cycle
       ahead and a model gate of 0.92 per engine
     - reference model contention run (0.936 per engine at depth 6),
       ``workload``: passes at 496.1 MIPS on the RTL and on both netlists
   * - DR-2
     - With registered ready, a request accepted at one edge was presented
       again at the next, giving two responses for one tag and a store done
       twice. A third request pushed into a two-entry skid was lost and its
       thread hung
     - serious
     - Ready drives the sender's output-register load enable in the same cycle,
       one request slot per thread, refills granted from the engine's output
       register
     - ``backpressure``: passes on the RTL and on both netlists
   * - DR-3
     - Engine reset and scan enable passed the closed root gate. At power-up no
       engine flop was reset and ``mem_req_valid`` was unknown, and an idle
       engine did not shift
     - serious
     - The engine's ``rst_n`` goes straight to the asynchronous resets and holds
       the gate open during reset and two cycles after, busy resets to zero,
       ``scan_en`` drives the test enables, reset lasts at least four cycles
     - ``make xcheck``: passes on the RTL and the synthesized netlists.
       ``make scan-sim`` with idle engines: all eight chains pass on the
       routed netlists. ``reset``: passes
   * - DR-4
     - A start sent while a park waited for an outstanding load was ignored, and
       the thread stayed parked with no status to tell the host
     - serious
     - One held start per thread, applied when the park completes. Every park
       completes when the thread has no response, unresolved transfer or
       refill outstanding
     - ``commands``: passes, with park, reload and start under long
       back-pressure
   * - DR-5
     - With threads 0 and 1 ready, thread 0 swapped on a load and the prepared
       pick was thread 1 itself, so a fall-through issued before its branch
       resolved. A thread that became ready in the swap cycle lost its pick
     - serious
     - Two candidates prepared from registered state with readiness one cycle
       ahead, selected by the registered swap decode of the previous issue,
       with 0.5 ns of slack kept for the ECO
     - ``swap``: passes. Swap-path slack in the run records: +2.29 ns
       after routing of the engine (run E6), above the 0.5 ns kept for the
       ECO
   * - DR-6
     - A load accepted before a mid-traffic reset returned after the restarted
       thread had issued a new load and was taken as its data
     - serious
     - Drain window of ``RESPONSE_DRAIN`` cycles and a rule for the memory
       controller in *pec_cluster integration notes*
     - ``reset``: passes with responses still owed when reset ends
   * - DR-7
     - A load packet two words short had written two words before its fault
       showed, and a reset in mid-packet left the decoder reading instruction
       words as headers
     - serious
     - Words written as they arrive up to the count, commands only as
       single-beat packets, an idle decoder drops beats without the first-beat
       flag, a first-beat flag starts a new packet
     - ``config``, ``reset``: both pass, after the fix recorded in
       *B1: Bench: beat lost at reset entry*
   * - DR-8
     - Four engines and a configuration write on one bank make the refill loop
       eight cycles, against the six stated
     - minor
     - The six-cycle limit is stated for the loop without contention
     - ``lone``, ``backpressure``
   * - DR-9
     - The top dropped responses without thread state, and a duplicate could
       land in a full return slot
     - minor
     - The top passes each response outside the drain window to the engine
       named by its tag. The engine captures it in one register, without a
       slot that can fill, and drops it unless the thread's owed bit is set
     - ``errors``
   * - DR-10
     - Stale refill pairs after a taken branch, a park or a start could enter
       the buffer, because returns carry only the thread
     - minor
     - Returns in request order per engine, at most four pairs outstanding.
       A four-entry return queue names the thread of each pair and marks the
       pairs in flight at a flush, which are discarded when they land
     - ``commands``, ``swap``
   * - DR-11
     - The second register-file SRAM (0 to 703 um) overlapped the port span
       that began at 625 um
     - minor
     - Ports start east of the SRAM, at about 760 um
     - floorplan check
   * - DR-12
     - Asynchronous reset assertion changed ``mem_req_valid`` and ``cfg_ready``
       between edges toward partners that are not reset
     - minor
     - The handshake registers are reset synchronously
     - ``reset``, ``make xcheck``
   * - DR-13
     - Local-memory read data was registered beside the operands, about 450 um
       from a pin limited to 0.064 pF
     - minor
     - Captured on the local memory's pin edge
     - ``local``, SRAM output paths in the placed runs' records in ``runs/``
   * - DR-14
     - The kit marks its clock-gate cells as not for synthesis, so inferred
       gating would add none
     - minor
     - All clock gates are instantiated through the wrapper
     - ``idle``, idle-power check
   * - DR-15
     - An illegal instruction was not a swap, so the instructions behind it ran
       before the thread parked
     - minor
     - Illegal instructions and misaligned targets are swap conditions and park
       the thread
     - ``isa``, ``errors``
   * - DR-16
     - A register-based access to 0x000 to 0x3FF reads external memory while an
       ``x0``-based one reads local memory
     - minor
     - The aliasing is specified as a rule
     - ``local``
   * - DR-17
     - The strobes into the root gate cross the boundary and pass logic in one
       cycle, and the gate's clock arrives early by the engine's tree latency
     - minor
     - Separate strobe budget, root gate beside the ports
     - ``make flat-timing``, engine port budgets at sign-off
   * - DR-18
     - Spare cells placed for the ECO would not serve the design's function
     - minor
     - The ECO adds cells in free space beside the pick logic, where density is
       kept low
     - ECO sign-off run, ``make flat-timing`` on the ECO'd cluster
   * - R2-1
     - A write-back of thread T to ``x5``, displaced by returning loads, waited
       in the write buffer while T's load to ``x5`` returned and was written.
       The older buffered write then drained and overwrote the load data
     - serious
     - The write buffer has eight entries and holds at most one entry per
       thread and register. A returning load and every direct port-A write
       cancel the matching entries, and a displaced result overwrites an older
       entry of its register. An entry is created only when a return takes
       the port and ends one outstanding load, so buffered results and loads
       past write-back stay at eight or fewer
     - ``swap``, ``workload``
   * - R2-2
     - With a depth of 4, a lone thread in straight-line code issued 96
       instructions in 142 cycles, so one ready thread per engine gave about
       2.7 instructions per cycle instead of 4
     - serious
     - ``PREFETCH_DEPTH`` is 6
     - ``lone``
   * - R2-3
     - With asynchronous assertion, ``rst_n`` falling just before an edge reset
       the decoder's capture register while ``cfg_ready`` still signalled the
       transfer, so the host bridge saw a beat accepted that was never captured.
       The same fall reached the handshake registers unsynchronized
     - serious
     - Assertion is synchronized as well. The handshake registers drop first,
       the logic behind them two edges later and the engines one edge after
       that
     - ``reset``, ``make xcheck``
   * - R2-4
     - A start to a running thread was held with a park, and a park command
       followed. When the park completed the held start was applied, and the
       thread ran although the last command was a park
     - serious
     - Commands to one thread take effect in order, and a park clears a held
       start
     - ``commands``
