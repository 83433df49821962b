Update arithmetic
=================

Each update lane of a bank contains one ``emc_lane_datapath``. It takes one
element per cycle, a BF16 weight, momentum and gradient with the binary32
``beta`` and ``eta`` of the element's row, and returns the updated weight and
momentum in BF16 twelve cycles later. Inside, the update is done in IEEE
binary32 as the Interface document requires under "Gradient rows":

* ``m' = beta * m + g``
* ``w' = w - eta * m'``, using the binary32 value of ``m'``

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - format
     - sign
     - exponent
     - fraction
     - used for
   * - BF16
     - bit 15
     - bits [14:7], bias 127
     - bits [6:0]
     - ``w``, ``m``, ``g``, ``w'``, ``m'`` at the ports
   * - binary32
     - bit 31
     - bits [30:23], bias 127
     - bits [22:0]
     - ``beta``, ``eta`` and every intermediate result

A BF16 value widens to binary32 exactly by appending 16 zero bits. Both
formats have the same exponent range, so a normal binary32 result never
rounds to a subnormal BF16 value.

Rounding and flushing
---------------------

Every multiply, add and subtract is rounded on its own, in this order:
``beta * m``, then ``+ g``, then ``eta * m'``, then ``w -``. The two binary32
results ``m'`` and ``w'`` are then rounded to BF16. The rules below are the
exact behaviour of the reference model and of the RTL.

* An operand with an exponent field of 0 is zero. This flushes subnormal
  ``w``, ``m``, ``g``, ``beta`` and ``eta`` to zero with their sign before any
  other rule applies, so ``inf * subnormal`` is a NaN.
* A binary32 result is rounded to 24 significant bits, to nearest with ties
  to even, as if the exponent had no bounds. If the rounded magnitude is
  below 2^-126 the result is zero with the sign of the exact result. If it is
  2^128 or more the result is infinity with that sign.
* Note that an exact product just below 2^-126 can round up to 2^-126 and is
  then kept, while IEEE gradual underflow would round the same product on
  the subnormal grid. A sum of two normal numbers that lies below 2^-126 is
  always exact and is flushed.
* Zero results follow IEEE rules under round to nearest: ``x + (-x)`` is
  +0, ``(-0) + (-0)`` is -0, and ``(+0) - (+0)`` is +0.
* ``0 * inf`` and ``inf - inf`` are NaN. Every NaN result, whatever the NaN
  inputs were, is ``0x7FC00000`` in binary32 and ``0x7FC0`` in BF16.
* BF16 rounding keeps the upper 16 bits and rounds to nearest even on the
  lower 16. A carry out of the fraction raises the exponent, so values from
  ``0x7F7F8000`` up become infinity.

Both roundings happen, so a result can differ from a single rounding of the
exact value to BF16. For example, with ``w`` = 3.0 and ``eta * m'`` =
2^-7 + 2^-30, the binary32 ``w'`` is exactly 3 - 2^-7, a BF16 tie, and
rounds to 3.0 (``0x4040``), while one rounding of the exact difference would
give 3 - 2^-6 (``0x403F``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - ``core_clk``.
   * - ``rst_n``
     - in
     - Synchronous reset, active low. It clears the valid bits only.
   * - ``in_valid``
     - in
     - An element is offered. It is taken in every cycle in which it is 1.
   * - ``in_weight``, ``in_momentum``, ``in_grad``
     - in
     - BF16 ``w``, ``m`` and ``g``.
   * - ``in_beta``, ``in_eta``
     - in
     - Binary32 coefficients, sampled with each element, so neighbouring
       elements may use different pairs.
   * - ``in_tag[TAG_W-1:0]``
     - in
     - Carried with the element unchanged.
   * - ``out_valid``
     - out
     - 1 exactly 12 cycles after the cycle in which ``in_valid`` was 1.
   * - ``out_weight``, ``out_momentum``
     - out
     - BF16 ``w'`` and ``m'``. Only meaningful while ``out_valid`` is 1.
   * - ``out_tag[TAG_W-1:0]``
     - out
     - ``in_tag`` of the same element.

Every input goes straight into a register, so the driving module may place
its element and coefficient multiplexers in front of the ports. Every output
leaves from a register. The datapath never stalls, and a reset drops the
elements in flight.

Pipeline
--------

The multiplier forms three 24 x 8 partial products in its first stage. The
second stage adds them with half a unit at each of the two possible rounding
places and truncates, which rounds to nearest. A tie is known in advance from
the trailing zeros of the two factors and only clears the last bit. For a
BF16 ``m`` two of the three partial products are zero and are removed in
synthesis.

The adder orders its operands by magnitude in its first stage. The second
stage takes one of two paths. An effective subtraction of operands whose
exponents differ by at most one takes the near path, an exact subtraction
followed by a leading zero count. Every other case takes the far path, an
alignment shift with guard, round and sticky bits and one addition. The third
stage rounds a far result, which needs a shift of at most one place, or
shifts a near result left, which is exact.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - input registers
   * - 2
     - ``beta * m``: partial products, exponent sum, tie flags
   * - 3
     - ``beta * m``: sum and rounding
   * - 4
     - ``+ g``: order by magnitude, exponent difference
   * - 5
     - ``+ g``: far addition or near subtraction
   * - 6
     - ``+ g``: rounding or normalization, binary32 ``m'``
   * - 7
     - ``eta * m'``: partial products, and ``m'`` rounded to BF16
   * - 8
     - ``eta * m'``: sum and rounding
   * - 9
     - ``w -``: order by magnitude, exponent difference
   * - 10
     - ``w -``: far addition or near subtraction
   * - 11
     - ``w -``: rounding or normalization, binary32 ``w'``
   * - 12
     - ``w'`` rounded to BF16, output registers

The rounded ``m'`` waits in registers from cycle 7 to cycle 12 beside the
rest of the pipeline.

Synthesized alone against the SS libraries (0.63 V, 100 C, RVT and LVT) at
1000 ps with 30 ps of uncertainty, and built with 150 ps held back for
placement and scan, the datapath gave these estimates without layout:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack
     - +194 ps
   * - cells
     - 7,484
   * - flip-flops
     - 1,134
   * - area
     - 866 um2

The longest stages are the partial products of both multiplies and the far
addition. A build aimed at area instead, at the plain 30 ps uncertainty,
uses 6,471 cells and keeps no slack beyond the clock.

Reference model
---------------

``model/emc_arith_pkg.sv`` is the package ``emc_arith_pkg``. Its functions
work on bit fields with integer arithmetic and are the reference for every
testbench.

.. list-table::
   :header-rows: 1

   * - function
     - result
   * - ``bf16_to_fp32(value)``
     - Widened value, subnormals flushed.
   * - ``fp32_mul(a, b)``, ``fp32_add(a, b)``, ``fp32_sub(a, b)``
     - One rounded binary32 operation under the rules above.
   * - ``fp32_to_bf16(value)``
     - BF16 rounding.
   * - ``update(w, m, g, beta, eta)``
     - ``{w', m'}`` as 32 bits, ``w'`` in the upper half.

Cross-check
-----------

``tests/cases/gen_update_vectors.py`` computes the same update on its own,
with numpy binary32 arithmetic for the operations, explicit flushing and NaN
handling, and a BF16 rounding of its own. Products that numpy would round on
the subnormal grid are formed again 2^64 higher. The script also recomputes
every step with exact rational arithmetic and stops if numpy disagrees.

It writes ``tests/cases/update_vectors.txt``, 5,613 vectors with a fixed seed:
special operands and signed zeros, products and sums around 2^-126 and
2^128, BF16 ties and double rounding, cancellation and large exponent
differences, and 3,000 random vectors. A rounding mistake inside the
pipeline usually disappears in the final BF16 rounding, so the script also
counts, for each step, the ties and inexact roundings whose other neighbour
would change ``w'`` or ``m'``, and adds vectors that make them visible
through cancellation in ``w - eta * m'`` or through a BF16 tie. It fails
unless every class of event reaches its least count.

.. list-table::
   :header-rows: 1

   * - check
     - vectors
     - result
   * - reference model against the generated vectors
     - 5,613
     - all equal
   * - reference model against a larger draw (seed 7)
     - 202,073
     - all equal
   * - lane datapath, vectors back to back and random elements against the
       model
     - 5,613 and 200,000
     - all equal, latency 12 on every element
   * - lane datapath, larger draw and random elements
     - 202,073 and 20,000,000
     - all equal
   * - lane datapath with one of 15 single-line faults in the rounding and
       special-case logic
     - 5,613
     - 14 faults detected, and the other one changes no output

Run ``tests/arith/run.sh`` to repeat the first and third checks. It
regenerates the vectors and compares them with the checked-in file, builds
both testbenches with Verilator, prints its progress and ends with a PASS or
FAIL line. ``VECTORS``, ``RANDOM_ELEMENTS``, ``SEED`` and ``BUILD_DIR`` change
its inputs, and ``gen_update_vectors.py --seed N --random COUNT --out FILE``
writes a larger draw.
