Protocol models
===============

The ordering rules of the cache are checked in two Murphi models before the
bank's control logic is written. The message model follows the requests from
the top's input stage through one bank to memory and back. The pipeline model
follows the bank cycle by cycle, with its tables, stalls and bypasses. Both are
checked with rumur at the smallest size at which requests collide: one set,
two ways, three rows, two gradient queue slots and two miss table entries.

Running the models
------------------

You need the ``rumur`` package and a C compiler. From the top of the
repository, run::

   make model

This translates each model with rumur, compiles the verifier with
``cc -O2 -mcx16`` and runs every configuration with four threads and a limit
of five minutes each. The target fails if rumur is missing, if a verifier
finds an error, a deadlock or an unprovable liveness property, or if a run
times out. Logs and error traces are left in ``build/model/``.

The constant ``FAULT`` in each model selects one injected fault (listed under
Faults), which shows that the checks catch it, and ::

   make model-faults

runs each fault and fails unless every one is caught.

What is checked
---------------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - Data
     - Every copy of a row carries the number of accepted gradient rows that
       it still lacks. A lookup's two reads must each equal the count that the
       lookup expects, so a row that misses an earlier update, holds a later
       one or is half updated is an error.
   * - Ownership
     - No row is in two ways. A clean line equals memory unless its own
       write-back is in flight. A write-back carries a whole line. After a
       flush, memory holds every accepted update.
   * - Order
     - At the AXI port, a fetch's AR passes only after the AW and the WLAST
       handshakes of every write burst that the bank issued before it. A fetch
       of a row waits for the write response of that row.
   * - Coefficients
     - A row's lane writes use the pair that was in force at its first beat.
   * - Deadlock
     - rumur's deadlock check (a state with no successor) and the liveness
       property that every state can reach a state in which every accepted
       request has completed.

Data are kept as a count of missing updates rather than as a version number,
so that the state space does not grow with the number of rows applied. A count
above four marks a copy that can never become right, because no more than four
gradient rows of one row can be accepted and not yet applied (two in the top's
input stage and two in the queue).

Message model
-------------

The message model (``model/murphi/emc_messages.m``) contains the top's input
stage with its lookup and gradient credits, one bank with its tags, miss table,
gradient queue, response buffer and write-back buffer, and memory with
separate AW, W, AR, R and B channels. Every step of every unit is a separate
rule, so any interleaving is explored. AW and W are accepted at the port
independently of each other, which allows either one to be held while the
other drains. A flush command and a coefficient commit arrive at any time,
including between the two beats of a gradient row.

The environment sends a bounded number of requests, and the model is run in
three configurations.

.. list-table::
   :header-rows: 1

   * - configuration
     - lookups
     - gradient rows
     - flush
     - commit
     - states
     - run time
   * - ordering
     - 3
     - 2
     - 0
     - 0
     - 1,368,627
     - 45 s
   * - flush
     - 2
     - 2
     - 1
     - 0
     - 1,078,088
     - 29 s
   * - commit
     - 2
     - 2
     - 0
     - 2
     - 2,049,967
     - 73 s

Run times are with four threads and include the liveness proof.

Two commits are needed to catch a pair that is overwritten under a row, so
the commit configuration sends two.

Pipeline model
--------------

The pipeline model (``model/murphi/emc_pipeline.m``) follows one bank cycle by
cycle. One rule is one clock cycle, and its parameters are that cycle's inputs:
a lookup, a gradient beat (first or last), the arrival of a fill for one miss
table entry, and whether waiting responses leave. A request is registered in
the entry stage, and in the next cycle the check stage compares it with the
tags, the in-flight table (the queue slots) and the miss table. A gradient row
and a lookup that enter in the same cycle are checked in that order in one
cycle, and the lookup sees the gradient's slot and allocation. The check sees
an allocation of the previous cycle through the bypass. The check allocates at
most one way a cycle.

A request that finds no way it may allocate goes into the input buffer. While
the buffer holds a request, every later request goes in behind it unchecked,
and the head of the buffer is checked again every cycle. The update lanes
write one half of a row a cycle, choosing any row that may go on, so they pass
a row that waits for a fill or for a reader. A lookup reads its row in two
cycles, one half each. Memory is abstract: a victim is written to memory when
the way is allocated, and a fill arrives in any later cycle.

.. list-table::
   :header-rows: 1

   * - lookups
     - gradient rows
     - states
     - run time
   * - 3
     - 2
     - 73,028
     - 54 s

With four lookups and three gradient rows the liveness proof does not finish
within five minutes, so that size is not run.

Decisions
---------

These points are left open by the architecture plan and the interface
specification. The models follow them, and the RTL must do the same.

#. Only lookups and first beats of gradient rows take part in the ordering at
   the top's input stage. The later beats of a row that has been accepted need
   no credit and pass a lookup that waits for a credit. Holding them deadlocks
   (counterexample 1).
#. The flush command reaches the bank through the same ordered path as the
   requests, after the last beat of the last row accepted before it.
#. The bank issues a fetch's AR only when its write-back buffer is empty, that
   is, when the AW and every W beat of each victim have left the bank. This is
   the simplest form of "victim before fetch" and costs little, because the
   buffer holds one line.
#. The top releases a bank's AR by counting the AW and WLAST handshakes still
   owed by write bursts that the bank issued before the AR. Write bursts issued
   after the AR do not hold it.
#. A lookup waits for the in-flight rows of its row that were checked before
   it, and for the fill of its way. A gradient row waits for the earlier rows
   of its line and for the lookups of its row that were checked before it.
   Both lists are taken when the request is checked and only shrink.
#. A way is busy while it is filling, or while a checked gradient row or a
   lookup that has not finished its reads names its row. Requests held behind
   a waiting request do not make a way busy.
#. A commit takes effect at a gradient row boundary, once no row of the other
   epoch is in the top's input stage or in the bank's queue.
#. A gradient row is in the in-flight table from its first beat, but it is
   compared only with requests checked after it. A row that is held unchecked
   in the input buffer is later than every request ahead of it.
#. The bank checks at most one allocation a cycle. A second miss in the same
   cycle waits in the input buffer and is checked again in the next cycle.
#. The head of the input buffer is checked again in every cycle, before the
   check stage. Requests in the check stage go behind it even when the head
   leaves the buffer in that cycle.

Counterexamples
---------------

Each counterexample below is a testbench case.

#. Last beat held behind a lookup (deadlock). With two response entries, the
   first beat of G(R) is accepted, then L1(R), the last beat of G(R), L2(R) and
   L3(R). L1 and L2 wait in the bank for G. L3 waits at the top for a credit,
   and the last beat of G was held behind L3, so G never completes. Fixed by
   decision 1. The model keeps the old rule as fault 1.
#. Lookup passes a gradient row at the top (DR-1). L1(R), G(R) and L2(R) are
   accepted. L2 is forwarded while G still waits at the top, is checked before
   G and returns R without G's update. The model keeps forwarding in acceptance
   order, and fault 2 lets each link forward on its own.
#. Flush in the middle of a row (DR-8). The first beat of G(R) is accepted and
   a flush command arrives. If the flush takes effect at once and holds the
   gradient link, the last beat never arrives, the queue never drains and the
   flush never ends. Fault 3 keeps this rule.

#. Stale tag read (DR-2, pipeline). G(R) enters for an uncached row, and
   L(R) enters one cycle later. G allocates a way in the cycle in which L's
   tag read is taken. Without the bypass of that allocation, L misses and
   allocates a second way for R. Pipeline fault 1 removes the bypass.
#. Same-cycle gradient (pipeline). G1(R) is accepted and completes its beats.
   L(R) and the first beat of G2(R) enter in the same cycle, so G2 is ordered
   first. If the lookup's check does not see G2's slot, L reads R without G2's
   update. Pipeline fault 2 removes that bypass.
#. Held rows counted as busy (later review case, pipeline). Rows R1 and R2
   fill both ways. L(R0) misses and waits for a way, and G(R1) and G(R2)
   arrive behind it. If their slots make the ways busy, neither way frees and
   the bank deadlocks. Pipeline fault 3 counts held rows.
#. Request checked past a waiting one (pipeline). L(R0) waits for a way and a
   later request to a present row is checked and becomes a reader of its way,
   which can keep that way busy for as long as such requests arrive. Pipeline
   fault 4 removes the set hold.

Counterexample 1 comes from the ordering rule as the architecture plan states
it. The others were produced by the checker from the injected faults below,
which reproduce the cases of the design review.

Faults
------

.. list-table::
   :header-rows: 1

   * - model
     - ``FAULT``
     - injected fault
     - caught as
   * - messages
     - 1
     - later beats of a row held behind a lookup waiting for credit
     - deadlock
   * - messages
     - 2
     - lookups and gradient rows forwarded to the bank independently
     - wrong lookup data
   * - messages
     - 3
     - flush takes effect in the middle of a row
     - deadlock
   * - messages
     - 4
     - commit does not wait for the rows of the old epoch
     - changed pair
   * - messages
     - 5
     - a filling way does not match a request for its row
     - two copies of a row
   * - messages
     - 6
     - held requests make a way busy
     - deadlock
   * - messages
     - 7
     - a gradient row does not wait for earlier lookups of its row
     - wrong lookup data
   * - messages
     - 9
     - a fetch does not wait for the write response of its row
     - clean line differs from memory
   * - messages
     - 10
     - the top releases an AR before the earlier WLAST
     - order error at the port
   * - messages
     - 11
     - the flush skips its walk
     - memory not up to date
   * - messages
     - 12
     - a dirty victim is dropped
     - wrong lookup data
   * - pipeline
     - 1
     - no bypass of the previous cycle's allocation
     - two copies of a row
   * - pipeline
     - 2
     - a lookup does not see a gradient row of its own cycle
     - wrong lookup data
   * - pipeline
     - 3
     - held requests make a way busy
     - liveness
   * - pipeline
     - 4
     - no hold of later requests behind a waiting one
     - wait not bounded
   * - pipeline
     - 5
     - a gradient row does not wait for earlier lookups of its row
     - wrong lookup data

What the models leave out
-------------------------

* One bank only. The write bursts of other banks ahead in the W chain are
  represented only by the counting at the port.
* Resets, port gating at reset and the register ring. These are timing
  behaviours of the clock domains, covered by the testbench.
* AXI error responses, and read data of several IDs interleaving.
* The pseudo-LRU choice. Any way that may be allocated can be chosen.
* A write burst is one W beat with WLAST, a fill is one R beat, and at most one
  write-back is outstanding. A gradient row is two beats.
* Response back-pressure appears only as a delay before a response leaves.
* Credit return has no latency.
* The environment sends at most three lookups, two gradient rows, one flush
  and two commits in one run of the message model, and three lookups and two
  gradient rows in the pipeline model.
* Three checks have not been seen to fail, because no injected fault reaches
  them: a miss entry owns a filling way, a write-back carries a whole line, and
  a line never holds more updates than were accepted.
* The pipeline model has no flush, no coefficients, no write-back timing and
  no conflicts at the macro ports. The lanes write a whole half of a row in
  one cycle, and the model does not measure lane cycles lost.
