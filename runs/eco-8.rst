Port-register leaves in the ECO stage's clock step
==================================================

Run ``eco-8`` repeats the ECO stage of ``eco-7`` on the same routed
database (``route-9``'s, which ``signoff-10`` rebuilt byte for byte), with
the clock step changed in two ways. The finish stage and the sign-off
command's ``slack`` group (``signoff run --only slack -j 2``) then ran on
the result. Flow 02bf320 with this record's change.

Cause
-----

After ``eco-7`` the sign-off command found one FF hold miss, -0.4 ps from
``in_hdr`` to the port register ``u_in_skid.head_valid``, which the flow
read at +0.4 ps (``eco-7.rst``). Two rules of the clock step kept it from
acting. A leaf with a port register was never tried, and a leaf was kept
only if the total negative hold slack improved, so an endpoint between 0
and the 3 ps target, like this one in the flow's reading, counted for
nothing.

Fix
---

- A leaf is now kept when the shortfall below the hold target, summed over
  the endpoints under it, shrinks, with the worst hold slack no worse and
  setup above its margin as before.
- A leaf with a port register is tried with its own buffer only, and kept
  only if no port register on it moves by more than 3 ps at SS. Port and
  stall registers stood within 29.6 ps of their mean at SS in ``route-9``,
  against sign-off's 45.5 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco-7``
     - ``eco-8``
   * - clock-leaf cells swapped (leaves kept)
     - 7 (3)
     - 11 (6), one of them the buffer of ``head_valid``'s leaf
   * - flow: setup at SS, hold at SS and FF
     - +4.2, +7.2, +0.4 ps
     - +4.2, +7.2, +0.8 ps
   * - sign-off setup at SS, TT, FF (func)
     - +4.2, +124.3, +173.2 ps
     - +4.2, +125.8, +173.1 ps
   * - sign-off hold at SS, TT, FF (both modes)
     - +7.2, +2.6, -0.4 ps (1 endpoint)
     - +7.2, +2.6, +0.02 ps

The sign-off command's timing items all pass on this database::

    FAIL  slack        36 of 37 items passed, 2273 s
            fail pending/*: nothing fails under the pending row rdoq:slack: remove the row
    figures: period_ns=0.909 setup_slack_ns=0.004183 hold_slack_ns=2.2e-05

The one failing item is the pending row itself, which the command asks to
remove since nothing fails under it. The ``rdoq:slack`` row is therefore
removed with this change. The flow's FF hold reading (+0.8 ps) is still
0.8 ps better than sign-off's on the port path, and the FF hold margin at
sign-off is 0.02 ps. A chip that times the block flat may find hold a few
ps worse than the block alone, so this margin is thin.

Not run: the rest of the sign-off command on this database (the clean
rebuild ``signoff-10`` ran it on the same routing with the ECO stage of
4df35ea), and the project's own checks. The slew net of ``eco-6`` is not
touched by the ECO stage.
