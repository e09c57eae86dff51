Placement at three lanes
========================

The block ran from synthesis through detailed placement at three lanes (``make
placed-timing``, 4 threads, about 25 minutes, 15 of them in timing-driven global
placement).

.. image:: placed_lanes3.png
   :width: 480

The picture was drawn by scripts/layout_picture.py (KLayout, LAYOUT set to the placed
DEF, PICTURE to the PNG).

The die is 297 x 297 µm with a core of 294.84 µm square. Utilization of cells, taps
and macros is 52.1% at the floorplan and 53.2% after repair. The macros stand in the
two planned rows with 13.2 µm channels, the logic fills the 126.8 µm band, and the
16 scan chains hold 653 or 652 flops each.

.. code-block:: text

   worst slack max -1.98
   tns max -18.65
   worst slack min 2.78
       -2.0 ps     10 endpoints  port scan_en -> weight_store
   functional view: worst slack 2.1 ps, total negative slack 0.0 ps
       2.1 ps    458 endpoints  lane[1].solver -> lane[1].solver
   aged setup at SS: worst slack 2.1 ps, total negative slack 0.0 ps
   AGED TIMING PASS
   FLOORPLAN CHECK PASS

The flow view leaves scan_en free and misses by 2 ps on its tree into ten
weight-store scan enables. Sign-off's functional mode holds scan_en low and the
shift mode gives it 5 ns, so that path is not a functional one. The functional view
meets timing by 2.1 ps with the combined late cell derate of 1.113 set last.

The worst functional path is the lane writeback: a compare and carry chain of about
650 ps from writeback_coarse to w_data, then about 200 ps of buffering that fans the
saturation result out over the word. The clock tree and routing will take this
margin first, so the saturation decision should be registered or split per word
before RTL freeze.

Not run here: clock tree, hold at FF, routing, power and sign-off timing with
extracted parasitics.
