Trunk cells locked through the repair at global route
=====================================================

The trunk share of runs/11 read 91.4% at global route and 85.2% on the routed layout,
against 90%. The clock layer report at global route (10_clock_layers.csv) showed 21 of
the 368 nets that drive buffers or gates with less than half of their length on M6 and
M7, most of them entirely on M4 and M5 (core_clk_trunk_1_0_1_0_7_y: 18.2 µm on M4,
47.3 µm on M5). Only 2 of the 21 were among the nets that lost the trunk rule to
congestion (GRT-0273).

A session on runs/11's clock-tree database that ran the global route alone and read
the same report straight after it gave 98.5% on M6 and M7, with those nets on M6 and
M7 (core_clk_trunk_1_0_1_0_7_y: 22.2 µm on M6, 46.7 µm on M7). The loss comes later in
the stage: after repair_design and repair_timing at global route, detailed_placement
legalizes the new cells and moves neighbours, trunk buffers and gates among them, and
the incremental global route then reroutes every net of a moved cell without the clock
layer range. flow/route.tcl now locks every cell on a trunk net around that
detailed_placement.

Two attempts to move the nets back on an already routed layout found nothing to work
with: a fresh session's ``global_route -start_incremental`` on 10_route.odb rerouted 0
nets after their wires were removed, whether the nets were marked by a zero move of
their drivers, by reconnecting a pin or by ``grt::add_net_to_route``. So the fix
needs a new route stage, and runs/12's layout keeps its trunk share.

.. list-table:: Global route and its repair, runs/11's clock-tree database
   :header-rows: 1

   * - Figure
     - runs/11 (682df98)
     - Trunk cells locked (500640d)
   * - overflow
     - 0
     - 0
   * - rule nets that lost the rule
     - 9
     - 9
   * - trunk share at global route, after repair
     - 91.4% of 13,555.2 µm
     - 98.5% of 13,398.4 µm
   * - trunk nets with less than half on M6 and M7
     - 21
     - 3
   * - setup at SS after repair (placement of the repair's cells estimated)
     - -36.5 ps, TNS -426 ps
     - -2.4 ps, TNS -8.0 ps

The new figures were read twice: by a session on 4 threads with ``ROUTE_GLOBAL_ONLY=1``
and by the route stage of a whole-run restart on 8 threads (``make signoff`` in a
clean checkout at 500640d, with runs/11's databases through the tree stage); both
gave the same lines:

.. code-block:: text

   global route overflow 0
   9 clock nets lost the spacing rule to congestion
   clock nets that drive buffers or gates: 368, 98.5% of 13398.4 um on M6 and M7 at global route
   global route only: overflow 0, setup -2.4 ps

Setup at global route also came out 34 ps better. The worst paths of the two
sessions were not compared, so how much of that the trunk nets give is not known.

The restart was stopped 15 minutes into its detailed route (20,320 violations at 80%
of round 1), because runs/12's ECO route needed the memory (about 21 GB each) and
could not wait. Not run: the detailed route with the lock, so the routed trunk share,
setup after detailed routing, DRC and sign-off of this stage are not known.
