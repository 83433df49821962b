Verification
============

The top-level testbench (``emc_tb``) places the block once, as ``dut``, and
plays all of its neighbours: the tensor cluster on the request, gradient and
response links, the HBM controller behind the AXI4 port, and the ring
controller, which is the ring's master with the block as node 0. It was
written from `Interface <interface.html>`_ and the port list of ``emc_top``
alone and looks at nothing inside the block. A reference model predicts every
lookup response, every line written back and every register read, and the
bench checks each protocol rule at the ports as the traffic passes.

Running the testbench
---------------------

You need Verilator 5 and the ASAP7 platform of OpenROAD-flow-scripts, whose
cell models supply the kit's clock gate cell. From the top of the repository,
run::

   tests/bench/run.sh

It builds the bench in ``build/tb/`` with the RTL's assertions on, so a
property of the RTL that fails stops its run, then runs every run with ``+period_ns=1``
added last, prints one line per run with its figures and exits non-zero if any
run fails or if the runs take more than 40 s together. Each run's log is left
beside the build. Set ``BENCH_BUILD`` to another folder to build elsewhere, for
example from a second checkout. To repeat one run, give its plusargs to the built binary::

   build/tb/obj/Vemc_tb +test=ordering +seed=2 +period_ns=1

.. list-table::
   :header-rows: 1

   * - plusarg
     - meaning
     - default
   * - ``+test=NAME``
     - the run (see Runs)
     - none, which fails
   * - ``+seed=N``
     - seed of every random stream in the bench
     - 1
   * - ``+period_ns=P``
     - ``core_clk`` period
     - 1
   * - ``+ring_period_ns=P``
     - ``ring_clk`` period
     - 10

A run passes when its last line is ``BENCH PASS``. Each failed check prints a
line that starts with ``ERROR`` and gives the time, the run and what was
expected against what was seen, and the run then ends with ``BENCH FAIL``. A
watchdog ends every run after 100,000 core cycles. The bench uses no DPI,
writes no files and overrides no parameter, so the same runs serve on the
synthesized and routed netlists.

The RTL's properties hold off until their unit's reset has been low at six
edges in a row (the ring node's until its first reset), because the
gate-level runs start every register in an arbitrary state and the core
reset pipeline passes on arbitrary values for its first few edges. After that
first reset they stay on, through every later reset of the runs. The count
that arms them starts at zero by its declaration and drives nothing but the
properties, so synthesis removes it and both netlists stay as they were.

Testbench
---------

Every agent drives its inputs and samples the block's outputs on the falling
edge of its clock, so the transfers at each rising edge are known half a cycle
before it. The valid and ready outputs are stable between edges (checked
below), so this is the value that the edge sees. Outputs are judged only from
the third edge after the first reset, because a netlist run starts from a
random state.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - part
     - file
     - role and checks
   * - request driver
     - ``tb/emc_tb_req_driver.sv``
     - Offers lookups with gaps and unique tags, holds each until it is taken
       and drives noise while idle.
   * - gradient driver
     - ``tb/emc_tb_grad_driver.sv``
     - Offers four-beat rows with gaps between beats, optionally with a wrong
       ``grad_last``. A core reset drops the row in hand, so the next beat is
       a first beat.
   * - response monitor
     - ``tb/emc_tb_rsp_monitor.sv``
     - Drives ``rsp_ready`` always high, at random, held low, only while
       ``rsp_valid`` is high, or in bursts. Checks that a response is four
       contiguous beats of one tag, ``rsp_last`` on the fourth only, and that
       ``rsp_valid`` stays high and the tag stays put once a beat is offered.
       Hands each whole response to the model.
   * - AXI memory
     - ``tb/emc_tb_axi_memory.sv``
     - Holds every row (initial contents from the row index), with its own
       random readiness on AW, W and AR, ``axi_awready`` held low until the W
       burst has passed, read and write latency, gaps and interleaving of read
       data of different IDs, and injected SLVERR and DECERR. Checks the
       burst fields (ID ``{0, bank}``, address ``row * 256``, length 7, size 5,
       INCR), ``axi_wlast`` on the eighth beat, valid and payload held until
       the handshake, one read outstanding per ID, no fetch of a row before
       the write response of its write-back, and the AW and last W handshakes
       of a bank's write-back before any later AR of that bank (see below).
       Every line written is checked by the model.
   * - ring master
     - ``tb/emc_tb_ring_master.sv``
     - Sends one request at a time, or a second one on purpose, and fills free
       cycles with frames for other nodes. Checks that a passing request
       leaves with ``hops`` one lower and a response unchanged, two node edges
       after it was taken, that the node's own response leaves only in a cycle
       whose slot is free, that answers given at once are 10, 01 or 11 for the
       same frame, that a request to a busy node is refused at once, and that
       ``ring_out_valid`` is 0 through a ring reset. Offers the run's frames
       during a ring reset when asked.
   * - port checks
     - ``tb/emc_tb_port_check.sv``
     - Checks that every valid and ready output changes only at an edge of
       its own clock, that all of them are 0 from the third edge after
       ``core_rst_n`` falls until it rises, that the ports open within 24
       edges of the release, and that ``axi_bready`` and ``axi_rready`` stay
       1 from then on.
   * - runs
     - ``tb/emc_tb_runs.sv``
     - The run sequences, the register accesses and the flush, counter and
       reset checks.
   * - reference model
     - ``model/emc_ref_model.sv``
     - Line contents under the ordering rules, the memory image and the
       coefficient pairs.

Reference model
---------------

The model keeps, for every row touched since the last core reset, the list of
gradient rows accepted for it in acceptance order and the values the row takes
after each prefix of that list. A row's starting value is what memory holds
when the row is first touched. Updates use ``update`` of the arithmetic
reference package, element by element, as `Update arithmetic
<arithmetic.html>`_ defines.

* A lookup accepted at edge ``n`` must return the weights after exactly the
  gradient rows whose first beat was accepted at edge ``n`` or earlier, so a
  first beat and a lookup at the same edge are ordered gradient first. A
  response that needs a row whose fourth beat has not yet been accepted is an
  error.
* A line written back must equal the row after some whole prefix of its
  updates, no shorter than the last line written, and a line with no update
  since it was fetched or last written must not be written at all.
* After a flush, memory holds the latest value of every row that had no update
  after the command was sent. A row updated after the command was sent may
  hold any value from the one at the command on.
* After a core reset the model forgets every row and lookup, and rows start
  again from memory, which keeps what was written before the reset.

Memory starts with a fixed function of the row index. Weights have exponents
112 to 119, momentum 118 to 125 and gradient elements 116 to 123, so that
``eta * m'`` moves the weights by more than their rounding step. With larger
weights most updates would round away in BF16, and a lookup could not show a
missed update or the wrong pair. The random run also sends zeros, subnormals,
infinities and NaNs.

Where the interface leaves the coefficient pair open, a row accepted between a
commit being sent and a later ``STATUS`` read that shows ``COMMIT_BUSY`` 0 may
use either pair, whole. The model then keeps every value the row can take and
drops the ones that a lookup, a write-back or a memory compare rules out. A
commit answered with status 10 or 01 is struck from every row. A commit lost to
a ring reset stays open until ``BETA`` and ``ETA`` show which pair is current.

A fetch cannot be matched to its victim at the port, so the order of
write-backs and fetches is checked in two ways. Because a bank issues its next
AR only after the last beat of its previous read, a write burst of that bank
seen at the port before that beat was issued before the AR, and its AW and last
W handshakes must both come before the AR's handshake. This holds for every
write-back outside a flush (a flush's write-backs are not victims, and
Interface does not order them). Where a run has filled a set with dirty lines,
the fetch into that set must also follow a complete write-back of that set.

Counters are compared with the ports once traffic has settled: ``LOOKUPS`` and
``GRAD_ROWS`` with the accepted transfers, ``MISSES`` with the AR handshakes,
``WRITEBACKS`` with the AW handshakes and ``AXI_ERRORS`` with the bursts that
ended with an error response. ``HITS`` may not exceed the lookups less those
that were the first touch of their row.

Workload
--------

The workload run measures the throughput that Interface states and gives the
activity for power.

* It uses 64 rows, eight in each bank, each in a set of its own, so no line is
  ever evicted.
* Warm-up fetches every row with a lookup and then dirties it with one
  gradient row.
* The steady phase offers 600 gradient rows and 600 lookups as fast as the
  block takes them, with ``rsp_ready`` held at 1 and no gaps. Gradient row
  ``k`` goes to row ``k mod 64``, so consecutive rows go to consecutive banks
  and each row is updated every 64 rows. Lookup ``k`` goes to row
  ``(k + 61) mod 64`` for even ``k``, the row updated three rows earlier and
  still in its lanes, and to row ``(k + 1) mod 64`` for odd ``k``, the row
  whose next update is just behind it.
* The figures are taken over rows 100 to 500 of the steady phase:
  ``FIGURE lookup_row_cycles`` is the number of cycles between the completion
  of the 100th and the 500th response divided by 400, and
  ``FIGURE grad_row_cycles`` the same for the acceptance of gradient rows.
  Each must be at most 4.00.
* Every steady lookup must be a hit and no line may be fetched. A flush then
  writes every row back, and memory must equal the model.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - run
     - what it does
     - what it checks
     - covers
   * - ``workload``
     - The workload above.
     - Both figures at most 4.00, every lookup a hit, no fetch, memory after
       the flush.
     - DR-3, DR-9
   * - ``latency``
     - One lookup to a resident row in each bank in turn, with the links
       idle and ``rsp_ready`` at 1.
     - ``FIGURE hit_latency_cycles``, the worst edge of the first beat
       counted from the acceptance edge, at most 13. ``HITS`` rises by 8.
     - hit latency
   * - ``core_reset``
     - After three register writes and with traffic in flight, asserts
       ``core_rst_n`` between edges while a row is half sent, reads are
       outstanding and responses are owed. During the reset the ring passes
       frames and is asked twice. The first lookup and gradient row, to both
       end banks, are offered from before the release. A second reset
       follows four writes, with a flush command crossing and the four ways of
       one set in every bank waiting for fills.
     - No transfer and every valid and ready 0 from the third edge, no change
       between edges, status 01 at once during the reset, the first accesses
       taken within 24 edges, registers at their reset values, no flush
       after the reset, every line back to memory's value, no write-back of a
       line dirtied before the reset, lookups to the set whose fills the
       reset cut off answered, counters, memory after a flush.
     - DR-6, DR-7, DR-11, R2-2, R2-3
   * - ``ring_reset``
     - With core traffic running, resets the ring after three and after four
       register writes with nothing in flight, then with a flush command, a
       commit and a shadow write in flight, at 1, 3 and 5 ring cycles after
       the request was sent. Last, holds the ring in reset for 24 cycles while
       the core runs, and sends a write of ``BETA_NEXT``, nine passing frames
       and a write of ``ETA_NEXT`` from the sixth ring edge of the reset on.
     - ``ring_out_valid`` 0 through the reset, a read sent in the first ring
       cycle after the reset ends is answered, no register changes except by
       the write in flight, no write-back without a flush, lookups answered
       during the reset, the pair in force either the old or the new one,
       the shadow pair unchanged by the writes sent during the long reset,
       memory after a flush.
     - DR-6, DR-7, R2-3
   * - ``ordering``
     - At every bank, with ``rsp_ready`` held low and the response entries
       full, a lookup and then a gradient row for its row, and the reverse.
       Two lookups and a gradient row back to back to an uncached row, with
       the row at the edge after the second lookup or at the same edge. Twenty
       gradient rows to one bank and a lookup of the last, once to twenty rows
       and once to one row. Lookups and first beats for one row offered
       together. The protocol models' counterexamples 1 and 2. Eight
       gradient rows to resident rows of each bank and a lookup of each just
       behind, first alone (queue slots 0 to 7) and then behind eight rows that
       wait for a fill of 3,000 cycles (slots 8 to 15). Four lookups offered
       with the first beats of their rows in each bank, behind 0, 4, 8 and 12
       rows that wait for a slow fill, each row's third beat 20 cycles late.
     - Every response against the model, one fetch for the uncached row, at
       least half the pairs taken at the same edge, the slow fill of each bank
       still open when its lookups are answered, no deadlock, memory after a
       flush.
     - DR-1, DR-2, DR-12, counterexamples 1 and 2
   * - ``axi``
     - Banks 1, 2 and 0 each fetch into a set of four dirty lines, first with
       ``axi_awready`` held low until W has passed, then with random W and AW
       readiness. In every bank, the four dirty lines of a set are evicted with
       write responses delayed by 150 to 200 cycles and looked up again at
       once. A fetch and a write-back end with error responses. Reads of all
       banks interleave with gaps. Hits back to back in each bank while a fill
       of the same bank is written.
       A fetch of every bank held at the port by ``axi_arready`` at 0.
     - Victim AW and last W before the fetch's AR, no fetch before the write
       response of its row, the lookup arriving before that response,
       ``AXI_ERRORS`` and ``STATUS.AXI_ERROR`` and its clearing, interleaving
       seen, eight fetches after the hold, counters, memory after a flush.
     - DR-4, R2-6, AXI rules
   * - ``flush``
     - Five trials, each with 24 dirty lines and back-to-back gradient rows,
       the command sent at a different beat offset (0 to 3, and with gaps).
       Lookups to resident and new rows during the flush, a second command,
       and a gradient row offered after the answer. Then a flush while a row
       waits 300 cycles for its second beat. Last, five rows in one set of each
       bank whose stored tags set each of the upper twelve bits, dirtied so
       that one is evicted and four are written back by the flush walk.
     - The row in progress completes, no gradient row taken while
       ``FLUSH_BUSY`` reads 1, the second command refused while a line that
       was dirty before the first still waits for its write response, memory
       after each flush.
     - DR-8, counterexample 3
   * - ``commit``
     - Three commits during sustained traffic. Then one bank's queue is
       filled and three commits follow each other. Then a pair whose
       ``eta`` (0x3C400000) ends in 22 zero bits, and one row in each bank
       whose eight words each hold an element where ``eta * m'`` is an exact
       tie and the weight is close to that product. Then two rows of each
       bank, the second 32 to 55 cycles behind the first, and two rows with
       zeros, subnormals, infinities and NaNs in half their elements in every
       bank.
     - Every row uses one pair whole, the first two quick commits performed,
       the third refused with status 10 while the old rows must still be in
       the lanes, the tie rows against the model, memory after each flush.
     - DR-5, R2-1
   * - ``ring``
     - Reads and writes every register, the unknown addresses 06, 07, 0E, 0F,
       10 and 1F, a request to a busy node, and frames for other nodes
       throughout.
     - Reset values, shadow pair read back, read-only registers and counters
       unchanged by writes, ``COMMAND`` reads 0, ``STATUS`` bits 2 and 3
       cleared by a write of 1 and nothing else, ``FRAMING`` set by a wrong
       ``grad_last``, status 11 and 10 at once, the node's response held
       until a free cycle, counters.
       Last, two rows whose beats 2 and 3 carry the index of a row in another
       bank, one with ``grad_last`` on beats 1 and 3 and one with it on beat 3
       alone, each followed by lookups of both rows: the whole row applied to
       the first beat's row, the other row unchanged, ``FRAMING`` set by the
       first and not by the second, both lookups answered within 400 cycles.
     - R2-4, registers, row framing
   * - ``throughput``
     - 96 resident rows, six sets of each bank for lookups and six others
       for gradient rows. Three cases of 540 lookups that take the banks in
       turn, 0 to 7: with gradient rows back to back, alone with
       ``req_valid`` held at 1, and offered exactly one every 4 cycles.
     - Cycles per response row over 400 rows after 100 at most 4.01 in each
       case (and per gradient row in the first), every lookup a hit, no
       fetch, in the paced case no lookup waiting over 269 cycles (two
       turnovers of the 32 response entries at that rate and the hit
       latency), memory after a flush.
     - lookup rate with responses of the west banks together
   * - ``starve``
     - Rows A to D fill one set with gradient rows arriving continually. After
       20 rows, a lookup to row E of the same set, and in a second round a
       gradient row to row F. Then, bank by bank, four lookups leave the ways
       of a set waiting for fills of 120 cycles and 16 gradient rows to a
       fifth row of the set wait behind them. Last, three lookups in each
       bank to new rows of a set whose ways are busy with rows in the lanes.
     - E answered, and F fetched, within the bound below, every lookup and
       memory after a flush against the model.
     - R2-5
   * - ``random``
     - Six phases of random lookups and gradient rows over 44 rows, most in
       crowded sets, with random readiness and latency on every AXI channel,
       each ``rsp_ready`` pattern, error responses, special values, a commit,
       a flush and frames for other nodes.
     - Everything above that applies, counters, memory after a flush.
     - all rules together

Bounds
------

The bench holds the block to these bounds, all from Interface unless a reason
is given.

.. list-table::
   :header-rows: 1

   * - case
     - bound
   * - hit latency
     - first beat at edge 13
   * - ports after a core reset
     - every valid and ready 0 from the third edge after the fall, ready again
       by edge 24 counted from the first edge that sees the release
   * - ring node
     - a passing frame leaves after the second node edge, because a frame is
       registered at the node's input and again at its output; the node's own
       response within 40 free ring cycles
   * - ring reset
     - a request taken at the third ring edge after the release is served,
       because the release is seen at the second
   * - frames during a ring reset
     - none is taken from the sixth ring edge after ``ring_rst_n`` falls until
       it rises, because the ports close by the third edge and the node's own
       reset follows, and no port takes a transfer while the logic behind it
       is in reset
   * - starving request
     - answered (or fetched) within ``N * 64 / LANES + 30 + 200`` cycles of
       its acceptance, where ``N`` is the number of gradient rows accepted
       before it since the round began, 64 / ``LANES`` the lane cycles of one
       row, 30 the longest read latency of the run and 200 cycles for the
       victim's write, the pipelines and the response
   * - third quick commit
     - refused if its answer comes before ``t + N * 64 / LANES``, where ``t``
       is the edge of the first of the ``N`` rows accepted before the first
       commit was sent, because the lanes cannot finish those rows sooner
   * - second flush
     - refused if a line that was dirty before the first command has not yet
       had the write response of a write-back started after it

Checks seen to fail
-------------------

The checks of the bench are seen to fail on a design that breaks their rules.
A shim (``tb/faults/emc_fault_top.sv``) stands in the place of
``emc_top``, wraps the real top under another name and injects the fault that
``+fault=N`` selects. Run::

   tests/bench/run.sh --faults

It builds the shim in ``build/tb/faults/``, runs each fault in the run that
meets it and fails unless every run reports an error with the expected text.

.. list-table::
   :header-rows: 1
   :widths: 6 12 50 32

   * - fault
     - run
     - injected fault
     - caught by
   * - 1
     - ``latency``
     - one bit of one response beat flipped
     - the model's lookup check
   * - 2
     - ``latency``
     - ``rsp_valid`` low for one cycle inside a response
     - contiguous beats
   * - 3
     - ``latency``
     - ``rsp_last`` on beat 2
     - ``rsp_last`` on the fourth beat only
   * - 4
     - ``latency``
     - ``req_ready`` moves 0.3 ns after the edge
     - outputs change only at an edge
   * - 5
     - ``core_reset``
     - ``req_ready`` high through the core reset
     - outputs 0 from the third edge
   * - 6
     - ``core_reset``
     - ``req_ready`` low for 40 cycles after the release
     - ports open within 24 edges
   * - 7
     - ``axi``
     - an address bit below the line set on every read
     - burst fields
   * - 8
     - ``axi``, ``random``
     - write addresses reach memory 300 cycles after the top sent them
     - victim AW before the fetch's AR, in the filled set and in general
   * - 9
     - ``axi``
     - the top gets a write response at its last W beat, memory's is dropped
     - no fetch before its row's write response
   * - 10
     - ``ring``
     - one bit of a passing frame flipped
     - passing frames
   * - 11
     - ``ring_reset``
     - ``ring_out_valid`` high through the ring reset
     - ``ring_out_valid`` 0 through the reset
   * - 12
     - ``axi``
     - one bit of one write-back beat flipped
     - the model's write-back check
   * - 13
     - ``flush``, ``commit``
     - a ``COMMAND`` answer of 10 turned into 00
     - second flush and third commit refused
   * - 14
     - ``latency``
     - one response swallowed
     - every lookup answered (settling)
   * - 15
     - ``ordering``
     - gradient beats reach the top 40 cycles after they were taken
     - the model's lookup check
   * - 16
     - ``axi``
     - read error responses turned into OKAY
     - ``AXI_ERRORS``
   * - 17
     - ``axi``
     - ``axi_awvalid`` dropped before its handshake
     - valid held to the handshake
   * - 18
     - ``workload``
     - one gradient beat in four refused
     - ``grad_row_cycles``
   * - 19
     - ``latency``
     - each response's first beat hidden for three cycles
     - hit latency
   * - 20
     - ``ring``
     - ``LOOKUPS`` read one too high
     - counters
   * - 21
     - ``ring``
     - ``STATUS.FRAMING`` read as 0
     - ``STATUS`` bits
   * - 22
     - ``workload``
     - four idle cycles before each response
     - ``lookup_row_cycles``
   * - 23
     - ``ordering``
     - ``rsp_tag`` changes while a beat waits
     - tag held while offered
   * - 24
     - ``ring``
     - the refusal of a request to a busy node dropped
     - refusal at once
   * - 25
     - ``axi``
     - ``axi_rready`` low for a while outside reset
     - response readies 1 outside reset
   * - 26
     - ``commit``
     - ``STATUS.EPOCH`` read inverted
     - epoch after the commits performed
   * - 27
     - ``ring``
     - a response frame out of an idle node
     - frames only for an access in flight
   * - 35
     - ``axi``
     - ``axi_arvalid`` dropped before its handshake
     - valid held to the handshake
   * - 36
     - ``axi``
     - ``axi_wdata`` changed while its beat waits
     - payload held to the handshake
   * - 37
     - ``axi``
     - ``STATUS.AXI_ERROR`` read as 0
     - error latched
   * - 38
     - ``axi``
     - ``STATUS.AXI_ERROR`` read as 1
     - error cleared by a write of 1
   * - 39
     - ``ring``
     - ``ring_out_valid`` moves 2 ns after the edge
     - outputs change only at an edge
   * - 43
     - ``starve``
     - responses held back from 800 cycles on
     - the starving request's bound
   * - 28
     - ``axi``
     - ``axi_wlast`` on the seventh beat
     - ``axi_wlast`` on the eighth beat only
   * - 29
     - ``axi``
     - write ID with bit 3 set
     - burst fields
   * - 30
     - ``flush``
     - the first write-back sent to another row
     - write-back of a clean line, memory after the flush
   * - 31
     - ``commit``
     - one bit of a ``BETA`` read flipped
     - pair in force
   * - 32
     - ``latency``
     - one response with another tag
     - tag of an outstanding lookup
   * - 33
     - ``ring``
     - the address of the node's response to an ``ETA`` read changed
     - response matches its request
   * - 34
     - ``ring``
     - ``HITS`` read 1000 too high
     - ``HITS`` below the lookups that could hit

The guards that a run reached its case (the second flush and the third commit
judged, interleaving seen, a lookup arriving before its row's write response,
half the pairs taken at the same edge) fail as errors too, so a run that stops
reaching its case fails rather than passes without it. Some checks have not
yet been seen to fail on an injected fault: a second read of one ID, two
fetches of one row for two lookups and a gradient row, a response that needs
an update whose beats have not all arrived, a fetch that passes a write-back
whose W came before its AW, and the register and counter checks of the reset
runs other than those above.

Cases for mutants
-----------------

The sign-off check of mutants changes one bit of the RTL at a time and needs a
run to fail. The cases below were added where the runs passed on a mutant.
Each was seen to fail on its mutant, in the mutated design of the sign-off
check built with the bench, or where the table says so on a change made by
hand in a copy of the RTL. Each checks a rule of Interface rather than the
mutated logic.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - case
     - run
     - mutant
     - seen as
   * - writes sent during a long ring reset
     - ``ring_reset``
     - the ring node's own reset held inactive
     - ``BETA_NEXT`` takes the write sent in the reset
   * - ties in ``eta * m'``
     - ``commit``
     - the trailing-zero count of ``eta`` in one lane's ``eta * m'``
       multiplier, and the tie test at that product's upper rounding place
     - a weight one BF16 unit off
   * - lookups behind rows in every queue slot
     - ``ordering``
     - one slot's term of a lookup's in-flight check
     - a lookup that returns its row without the update
   * - pairs at one edge in every queue slot
     - ``ordering``
     - the bypass compare of slot 12, and slot 12's loaded flag in the test
       that lets the lanes start a row
     - a lookup without the update, and a row updated from a beat that had
       not arrived
   * - rows held behind a row that waits for a way
     - ``starve``
     - a queue slot's check flag set, not cleared, when its row arrives
     - a lookup that misses the held rows' updates
   * - lookups that wait for a way
     - ``starve``
     - a response entry's check flag kept set after the lookup arrives
     - a lookup that returns the line that the entry read before
   * - the four ways of a set filling at a core reset
     - ``core_reset``
     - the fill-pending bits left out of the reset (a change made by hand)
     - lookups to that set never answered
   * - four dirty lines evicted and looked up again in every bank
     - ``axi``
     - the row compare of one of the four write-back entries that hold a
       fetch behind its row's write response
     - a fetch before the write response of its row's write-back
   * - hits while a fill is written
     - ``axi``
     - the fill's weight write left out of the lookup's grant
     - a lookup that returns a word of the fill
   * - fetches held at the port
     - ``axi``
     - a pointer bit of a read address queue at the port
     - a second read of one ID while the first is outstanding
   * - rows spaced 32 to 55 cycles apart
     - ``commit``
     - lane 0's notice of its coming write, which keeps a new row's read off
       that macro
     - a row updated from a word read in the cycle of a write
   * - special values in every bank
     - ``commit``
     - the NaN flag of one lane's ``w - eta * m'``
     - an infinity where the quiet NaN belongs
   * - rows with the upper index bits set
     - ``flush``
     - the top bit of the flush walk's write-back row
     - a write-back to the row without that bit

Mutants left alive
------------------

Some mutants change no rule that Interface states, and no case is written for
them.

* The flush walk's step in the wake of requests that wait for a way. A
  request that fails to find a way is retried at the next release of any
  other holder of its set, and every holder other than the walk (a queued
  row, a reader, a fill) wakes it when it lets go. Without the walk's wake
  the request only waits longer and may take another way.
* The top bit of the west relay's count of AXI error events in one cycle,
  which stands for four events. The port delivers at most one read beat and one
  write response a cycle, and a bank passes on at most one event a cycle, so
  four banks of one half report in one cycle only after two of them have built
  up a backlog through error responses to a read and a write in the same
  cycle.
* The input stage's flag that marks the gradient pin register as just filled,
  held at 1. It recounts a first beat's wait only while that beat stays in the
  pin register, and a first beat stays there only behind a held entry that
  holds the last beat of the row before. Only a commit holds that entry, for
  one cycle, and the ready register then lets no beat in behind it.
* The write-back engine's block of a fetch by a pending write response,
  widened to every row. The fetch waits for every write response instead of
  its own row's, which Interface allows.
* A pseudo-LRU bit, or its reset, which changes only which way is evicted.
* The fill-pending bits held at 0. A filling way always has a holder as well,
  the request that allocated it, which keeps it from hits and from being a
  victim.
* One fill-pending bit set by the reset. Its set then works with three ways,
  which costs only fetches.
* The valid bit in the flush walk's dirty test. A line is dirty only while it
  is valid, because the reset clears both and only an allocation sets valid.
* The queue's empty flag that leaves out a first beat in the bank's input
  register. Only the flush walk reads it, and no first beat arrives between
  ``flush_start`` and ``flush_done``.
* A request bit of a response merge's round-robin mask, which changes only
  which input goes first.
* The threshold at which the queue counts as crowded, one entry lower, and a
  slot's reader bits left out of the reset, which each arriving row sets
  anew. The first only delays the lanes.
* The exponent of a lane's sum that carries twice, once in the addition and
  once in the rounding. That needs a sum within half a unit of the next power
  of two, which a BF16 operand and a binary32 one never reach, and each sum of
  the lane (``beta * m + g`` and ``w - eta * m'``) has one BF16 operand.

The wait of a response entry on a queue slot is met by the cases above for
about half of the 64 pairs of entry and slot. The other pairs rest on random
traffic, which caught the one such mutant drawn so far.
