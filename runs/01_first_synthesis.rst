First synthesis at four lanes
=============================

The first synthesis of the whole block ran at the planned four lanes through the
project's Yosys script (``make synth``, ORFS canonicalization, ABC speed script at
1,176 ps, LVT flops).

.. code-block:: text

   [INFO IFP-0103] Total instances area:             47029.849 um^2
   [INFO IFP-0105] Number of instances:                 109549
        1 2.54E+03   mmse_lane$mmse_solver.lane[0].solver
        1 2.33E+04   mmse_weight_store$mmse_solver.weight_store

Each lane came to about 21,000 cells and 2,540 µm², three quarters of the logic.
The count was more than twice the planned 50,000 instances, while the standard-cell
area (about 13,300 µm²) sat near the plan's 10,000 to 14,000 µm². The fine-grained
mapping of the speed script explains the gap between count and area.

We set LANES by count, as planned: three lanes come nearest 50,000 instances.

.. list-table::
   :header-rows: 1

   * - LANES
     - Instances
     - solve_cycles (workload)
   * - 4
     - 109,549
     - 14,424
   * - 3
     - 85,153
     - 19,347

The three-lane solve still meets the 20,400-cycle limit, with 285 cycles to spare in
the worst case run (``+test=strobe_withheld``, a solve held for the full STROBE_WAIT
of 1,024 cycles, 20,115 cycles).
