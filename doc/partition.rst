Bank partition ports
====================

``emc_bank`` is hardened once and placed eight times. It never knows its own
number: rows on its ports are bank-local (``index[30:3]``, 28 bits), and the
top adds the bank bits. All ports are synchronous to ``core_clk``. Every
output of the bank comes from a register, and every input goes to a register
or a macro's own input register through a little logic: ``lk_valid``,
``lk_row`` and ``gb_first`` steer the tag macros' address and enable, so the
top must drive them from a register close to the bank's north edge. The
bank's timing views give the others large setup times too (about 350 ps on
``gb_valid``, ``gb_last``, ``r_valid`` and ``r_last``, 220 to 320 ps on
``gb_epoch`` and ``b_valid``), so every link input is driven from a register
of the top with a short wire. The other
side of each link is a register of the top, so every link is register to
register. Signal names below are the ports of ``rtl/emc_bank.sv``.

Reset
-----

``rst_n`` is the core reset after the top's synchronizer and its pipeline, so
it is synchronous to ``core_clk``. Every bank flop that needs a reset uses it
synchronously. The bank registers ``rst_n`` once and uses only that copy.
Each bank sees assertion and release at the same edge. ``rst_n`` must be low
at one rising edge at least, and the bank takes a lookup or a gradient beat
from the second edge after ``rst_n`` rises.

Lookups
-------

``lk_valid``, ``lk_row``, ``lk_tag``: one lookup per cycle at most. The bank
always takes it. The top sends a lookup only when it holds a lookup credit for
the bank. The bank starts with ``RSP_ENTRIES`` (4) credits at the top and
returns one by a one-cycle pulse of ``lk_credit`` when a response buffer entry
frees, after the last beat of its response has left for the station. With no
gradient row or fill in the bank and four response credits held, a hit's
first beat is on ``rsp_valid`` at the sixth edge after the edge that takes
``lk_valid``.

Gradient beats
--------------

``gb_valid``, ``gb_first``, ``gb_last``, ``gb_row``, ``gb_epoch``, ``gb_data``:
one beat per cycle at most, the four beats of a row in order, possibly with
gaps. ``gb_row`` and ``gb_epoch`` are valid with every beat. The top sends a
first beat only when it holds a gradient credit for the bank. The bank starts
with ``QUEUE_ROWS`` (16) credits at the top, one per queue slot, and returns
one by a pulse of ``gb_credit`` when the lanes have written the last word of
a row. Only a first beat needs a credit: the later beats of a row that has
started are never held, whatever lookup waits ahead of them at the top. A
lookup and a gradient beat in the same cycle are ordered gradient first. In
every other case the cycle of arrival is the acceptance order, because both
paths from the top's input stage to a bank have the same fixed latency and
never stall. That latency is 2 cycles for banks 0 to 4 and 3 for banks 5 to
7.

Coefficients and flush
----------------------

``cfg_pair_valid`` writes ``cfg_beta`` and ``cfg_eta`` into pair
``cfg_pair_slot``; the bank samples ``cfg_beta`` and ``cfg_eta`` only then.
Both pairs hold the registers' reset pair (``BETA`` and ``ETA`` reset values)
after reset. The top writes a slot only when no row of that epoch is in
any bank, and the write reaches the bank with the same latency as gradient
beats, ahead of the first row that uses it. A row of epoch ``e`` uses pair
``e`` for all its elements. ``epoch_busy[e]`` is 1 while the bank holds any
queued or active row of epoch ``e``, from the cycle its first beat arrives.
Rows between the top's input stage and the bank are not covered by it, so the
top counts those itself before it rewrites a pair slot.

``flush_start`` is a one-cycle pulse that travels with the gradient beats, at
the same latency, so it reaches the bank after the last beat of the final row
and never inside a row. No gradient beat arrives after it until ``flush_done``
has been seen at the top. The bank finishes every queued row, writes back each dirty line by a walk
over every set and way, waits for the write response of every write-back it
issued, and then holds ``flush_done`` at 1 until the next ``flush_start``.
``flush_done`` is 0 from reset until the first flush completes, and the top
counts it only after its own ``flush_start``.

Events
------

``ev_hit``, ``ev_miss``, ``ev_writeback`` and ``ev_axi_error`` are one-cycle
pulses, at most one of each kind per cycle: a lookup found its row present and
not pending, a line was allocated, a write-back's address was issued, an AXI
burst ended with SLVERR or DECERR (counted once per burst, at ``r_last`` or at
the write response).

Responses
---------

``rsp_valid``, ``rsp_data``, ``rsp_tag``, ``rsp_last``: four beats of one
lookup in consecutive cycles. The bank starts a response only when it holds
four response credits, so ``STATION_RSP_CREDITS`` is exactly one response's
beats (``ROW_BEATS``). It starts with ``STATION_RSP_CREDITS`` (4) and gets one
back by a pulse of ``rsp_credit`` for each beat the station passes on.

AXI requests
------------

``aw_valid``, ``aw_row``: the address of a write-back. ``w_valid``,
``w_data``, ``w_last``: its eight beats, beat 7 with ``w_last``. ``ar_valid``,
``ar_row``: a fetch. Each of the three channels has its own credits at the
bank (``STATION_AW_CREDITS``, ``STATION_W_CREDITS``, ``STATION_AR_CREDITS``,
2 each) and a one-cycle return pulse (``aw_credit``, ``w_credit``, ``ar_credit``) per
item the station passes on. The bank issues a victim's AW and all its W beats
before the AR of the fetch that replaces it; the top then keeps that order at
the AXI port. The bank issues at most one AR at a time: the next only after
the previous burst's last beat has arrived. It never issues a fetch of a row
whose write-back has not yet had its write response.

``r_valid``, ``r_data``, ``r_resp``, ``r_last``: read data of this bank's
outstanding burst, in order, at most one beat per cycle, possibly with gaps.
``b_valid``, ``b_resp``: a write response of this bank, in the order of the
write addresses. The bank always takes both.

Scan
----

``scan_en`` drives the test enable of every clock gate. ``scan_in[3:0]`` and
``scan_out[3:0]`` are the four chains, stitched after placement. In the RTL
``scan_out`` equals ``scan_in``.
