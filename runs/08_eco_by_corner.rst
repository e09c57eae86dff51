ECO repair one corner to a session
==================================

The ECO of runs/04 timed and repaired three corners in one session. There the port
budgets' reference register, chosen by at_mean_arrival over the loaded corners,
differed from sign-off's (weight_store/captured[657] against channel_store/
queue_data[1][15] at SS), so the stage saw input hold 24 ps better than sign-off and
left -13.9 ps at SS. It also resized a read-tree clock buffer, whose net then lost
its wires, rerouted on M3 (116 µm against 89 before, M5 from 29 to 3 µm) and turned
two weight-store scan hops into FF hold misses (-2.7 and -2.3 ps).

flow/eco.tcl now runs one openroad session a corner: SS repairs slew, setup and hold
with the aging derate, TT and FF repair hold, and a last SS session rechecks setup
without removing buffers. Each reads the routed extraction cut down to the nets that
kept their wires, since a fresh extraction of a partly unrouted database dropped the
coupling of 2,486 nets by more than 1% and moved the reference registers. Clock
drivers are no longer resized.

The stage ran on a copy of runs/03's routed database (commit 1eb4525) with
``ECO_REPAIR_ONLY=1`` on 4 threads, so it stopped before routing. "Before" equals
sign-off's figures of runs/03 at every corner; "after" is the resizer's view, with
placement estimates on the 1,296 changed nets.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Slew pins
   * - SS
     - -16.1 ps, 3
     - +8.6 ps
     - -95.4 ps, 175
     - +5.3 ps
     - 126 to 2
   * - TT
     - +261.1 ps
     - +250.8 ps
     - -48.6 ps, 149
     - +11.3 ps
     - 56 to 2
   * - FF
     - +336.6 ps
     - +320.1 ps
     - -43.8 ps, 350
     - +5.0 ps
     - 59 to 2

.. list-table:: Sessions and hold buffers added
   :header-rows: 1

   * - Session
     - Time
     - Hold buffers (input port, scan hop, functional)
   * - SS
     - 5.2 min
     - 327 (279, 27, 21)
   * - TT
     - 3.9 min
     - 7 (0, 1, 6)
   * - FF
     - 4.2 min
     - 272 (33, 96, 143)
   * - SS recheck
     - 4.5 min
     - 0, no setup miss found

606 hold buffers were added in all, against 1,203 in runs/04. ``make hold-buffers``
counts the hold buffers of runs/03's routed database by what they delay: 9,466 in
all, 547 on paths from input ports, 7,685 on scan hops and 1,234 on functional paths.

Not run: the incremental route, sign-off and DRC of the repaired layout. runs/04 lost
30 ps of setup to routing, so the 8.6 ps margin may not hold, and the recheck found
nothing to repair, so its setup repair is untried. The two read-tree leaf inputs
over 150 ps stay, since clock drivers are left alone; weight_store/half_accessed
hangs on that net, which therefore counts as a leaf net and routes below M6.
