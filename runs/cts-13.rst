Constraints read after the parasitics in the clock and global route stages
==========================================================================

Run ``cts-13`` takes ``route-9``'s placed database (``5_place.odb``, which
``signoff-10`` rebuilt byte for byte) through the clock stage and the
global route stage with the SDC read after the parasitics that each stage
times with, as the ECO stage has done since ``eco-6``. The clock stage
re-reads it after its placement estimate, the global route stage after the
first global route's estimate, and the route stage after its extraction.
Before, the global route and route stages read it straight after the
database, with no parasitics, and the port delays then counted from a
register picked on no wire delay (``eco-6.rst``). Flow a7ae530 with this
record's change, 8 threads as in the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-9``
     - ``cts-13``
   * - clock stage: setup at SS, hold at FF
     - -2.6, -1.1 ps
     - -2.6, -1.1 ps
   * - global route, first repair round: setup at SS, hold at FF
     - -3.9, -10.7 ps
     - -0.4, -16.2 ps
   * - global route, end: setup at SS, hold at SS and FF
     - +0.4, +6.8, +3.2 ps
     - +1.4, +9.7, +1.2 ps
   * - overflow, usage
     - 0, 26.80%
     - 0, 26.56%

The clock stage is unchanged to the tenth of a ps, since it already had
placement estimates in when it read the SDC again. At global route, setup
gained 1.0 ps and FF hold, which the ECO stage repairs, lost 2.0 ps. The
change is kept on these figures. Not run: detailed route, ECO and sign-off
from this global route.
