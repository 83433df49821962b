Constraints
===========

Obidos-EMC is timed in two modes at each of its two levels. In the ``func``
mode ``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz. In the
``shift`` mode both run at 100 MHz and ``scan_en`` is 1. The bank partition
has ``core_clk`` alone. The constraints are written in the units of the ASAP7
Liberty, ps and fF, and are read unchanged by synthesis, the layout flow and
the sign-off command.

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``constraints/emc_top.sdc``, ``constraints/emc_bank.sdc``
     - every constraint of the level, for the mode named in ``sdc_mode``
   * - ``constraints/emc_top.func.sdc``, ``constraints/emc_bank.func.sdc``
     - the ``func`` mode, for synthesis and sign-off
   * - ``constraints/emc_top.shift.sdc``, ``constraints/emc_bank.shift.sdc``
     - the ``shift`` mode, for sign-off

A mode file sets ``sdc_mode`` and sources the level's file. Read alone, as the
layout flow reads it, the level's file gives the ``layout`` mode: the
functional clocks with ``scan_en`` free, so that the paths between scan flops
get hold repair and ``scan_en`` gets a buffer tree.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` period
     - ``shift`` period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 1,000 ps
     - 10,000 ps
     - 30 ps
     - 8 ps
   * - ``ring_clk``
     - 10,000 ps
     - 10,000 ps
     - 300 ps
     - 8 ps

Cell and net delays are derated by 5% early and late. The three macros
(``fakeram_256x128``, ``fakeram_32x46`` and ``fakeram7_64x256``) have a
typical view only, so their cell delays in the bank are derated by 10%. The
top reads the hardened bank through the bank's own Liberty, which is written
for each corner, and needs no extra derate.

Maximum transition is 250 ps, a quarter of the core period and below the end
of the ASAP7 tables (320 ps). Maximum fanout is 32. Capacitance is held to
each pin's own Liberty limit. The sign-off configuration binds the SDC to the
same transition and fanout.

Top-level ports
---------------

Every budget counts from the mean clock arrival at the registers of its clock,
as the sign-off procedure ``at_mean_arrival`` gives it. Every input is driven by
``BUFx4_ASAP7_75t_R``, clocks included, and every output sees 4 fF. The
minimum delay of every budget is 0.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay
     - output delay
   * - lookup requests, gradient rows (north)
     - ``req_*``, ``grad_*``
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - lookup responses (north east)
     - ``rsp_*``
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - AXI4 manager (south)
     - ``axi_*``
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - register ring (west)
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4,000 ps
     - 4,000 ps
   * - scan chains 0 to 4, ``shift`` and ``layout``
     - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``core_clk``
     - 4,000 ps
     - 4,000 ps
   * - scan chain 5, ``shift`` and ``layout``
     - ``scan_in[5]``, ``scan_out[5]``
     - ``ring_clk``
     - 4,000 ps
     - 4,000 ps

The functional budgets apply in the ``shift`` mode too, where they are easily
met at 10 ns, so that no port is left without a constraint. The scan budget
gives each side of the chain 40% of the shift period, as the ring does. In
the ``layout`` mode the core chains and ``scan_en`` keep that budget and get
ten core cycles (one shift period) by multicycle paths, and the reset pins
get their clocks at a delay of 0 beside their bound, so that the layout flow
sees no unconstrained endpoint. ``scan_en`` also reaches the ring registers,
which shift on ``ring_clk``, so in the ``layout`` mode it has the same budget
on ``ring_clk`` as well, and each domain's registers are timed against their
own clock.

Bank partition ports
--------------------

Every link between the top and a bank runs from a station register in the top
to a port register in the bank, or back, within one cycle of ``core_clk``. The
cycle less the setup uncertainty leaves 970 ps for the link. The bank's SDC
gives every functional input and output a budget of 500 ps. The bank then
keeps 1,000 - 500 - 30 = 470 ps between its pin and its register. The top
times the same link from the other side against the bank's Liberty, with its
own 30 ps of uncertainty, and keeps 470 ps between the pin and the station
register. Together the two sides use 940 ps, so 30 ps remain for the offset
between the bank's mean clock arrival and that of the stations, which the
clock plan matches to within the 15 ps skew budget of the top. The project's
flat timing script checks the sum.

The minimum delay is 0 on both sides. Each side then holds its own registers
against a change right at the mean clock arrival, and the clock-to-output
delay of the other side's register is further margin.

Scan ports have a budget of 4,000 ps in the ``shift`` mode, as at the top.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - ``scan_en`` is tied to 0 in normal operation.
   * - ``set_case_analysis 1`` on ``scan_en``
     - ``shift``
     - The mode is defined by ``scan_en`` at 1.
   * - maximum delay of one core period, and no hold check, from
       ``core_rst_n`` and ``ring_rst_n``
     - all
     - The reset pins are asynchronous and reach only the first stage of
       their two-flop synchronizers.
   * - maximum delay of one core period, and no hold check, from
       ``ring_clk`` to ``core_clk`` and back
     - all
     - The domains meet only at synchronizers and at data that is held
       stable while its request crosses. Within one period of the faster
       clock the held data settles before the synchronized request enables
       its capture, and every synchronizer's first stage has a full cycle to
       resolve.
   * - maximum delay of one shift period, and no hold check, on
       ``scan_in`` and ``scan_out``
     - ``func``
     - The chains move only when ``scan_en`` is 1, and the ``shift`` mode
       times them.
   * - 10% derate on the macros
     - all
     - Their Liberty has a typical view only.
   * - multicycle paths of 10 cycles for setup and 9 for hold, from
       ``scan_en`` to the ``core_clk`` registers, from the core chains'
       ``scan_in`` and to their ``scan_out``
     - ``layout``
     - The chains shift at the shift rate only, and ``scan_en`` changes
       only between shift and capture.
   * - false paths from ``core_clk`` through ``scan_en`` to ``ring_clk``,
       and from ``ring_clk`` through ``scan_en`` to ``core_clk``
     - ``layout``
     - ``scan_en`` has an input delay on each clock, and these two pairs
       exist only because of that. Each register is timed against the delay
       of its own clock. Otherwise the one core period bound between the
       domains would hold the 4,000 ps scan budget, which no path can meet.

No clock group or blanket false path is used, and the sign-off modes have no
multicycle path.

Timing views of the bank
------------------------

A partition's timing view written with a driving cell on its clock port counts
that driver into every arc. The bank's driving cell stands on one line of its
own (``set_driving_cell``), so that the layout flow can write a copy of the
constraints without it for the views. Keep it on that one line, with no
continuation, or the copy will not read. Views written from the placed bank,
whose clock is still ideal, came out the same with and without the line.
