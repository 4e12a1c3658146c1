================================================================================
Run 16: top placement and first global route on the routed tile's abstract
================================================================================

Run 16 takes ``etc_top`` from synthesis to global route (``make top-grt``, 4
threads) with the tile abstract written from tile run 5's ``6_final.odb`` and
with the output queue's delivered-block strobe registered. It is the first top
run on a real tile abstract. Runs 1 to 15 used a stand-in abstract of
101.52 x 50.76 um with no clock delay inside the tile.

1 Cause
================================================================================

Run 15 failed setup at placement from one input::

    worst slack  -203.1 ps
    -203.1   13     m_blk_ready    u_apb.blocks_out[31]$_SDFFE_PN0P_/D

``m_blk_ready`` has a 460 ps input budget. In the same cycle it fed the 32-bit
``BLOCKS_OUT`` add in ``etc_apb``, the feeder's credit add and the enable of
the output register's clock gate. Floorplan and constraints cannot close such
a path.

2 Fix
================================================================================

* ``etc_outq`` registers ``m_blk_valid & m_blk_ready`` before it leaves as
  ``block_out``. The feeder returns the credit one cycle later, which only
  delays it.
* The output register's clock gate opens on the queue count alone, and
  ``pull`` selects its data, so ``m_blk_ready`` reaches no gate enable.

3 Results
================================================================================

The figures of runs 15 and 16 are compared in the following table. Both are
the flow's figures at the slow corner for setup and the fast corner for hold.

========================================== ===================== =====================
Figure                                     Run 15 (stand-in)     Run 16
========================================== ===================== =====================
Cells after synthesis                      16,769                17,082
Die                                        436.8 x 204.9 um      447.2 x 209.3 um
Utilization at placement, own script       56.52%                56.44%
Utilization at placement, signoff          56.52%                not run
Setup WNS at placement                     -203.1 ps             +21.0 ps
Setup TNS at placement                     -2,496.7 ps           0
Hold buffers, clock tree + global route    1,734 + 497           3,313 + 277
Global-route overflow                      0 after 6 iterations  0
Setup WNS after global route               -339.4 ps             -29.7 ps
Hold WNS after global route, fast          +9.5 ps               -40.4 ps (392 ends)
Nets across column boundaries 0-1/1-2/2-3  643 / 762 / 628       660 / 732 / 622
Horizontal tracks at each boundary         6,416                 6,516
========================================== ===================== =====================

Placement meets the bar of -46 ps with 21 ps to spare. The worst path at
placement starts at ``s_axis_tvalid`` and ends at the stager's registered
``s_axis_tready``.

4 Open
================================================================================

* The clock tree inserts 3,313 hold buffers, the count that the design
  review's DR-12 predicts for an unbalanced tile boundary. The tile's clock
  pins are not yet driven early by the tile's insertion delay (409 ps mean at
  SS in tile run 5), and no trunk with a tap per column is built.
* After global route 392 endpoints miss hold at the fast corner by up to
  40.4 ps. The worst are top scan hops into the feed stages
  (``u_apb.config_pitch[3]`` to ``u_feeder.g_column[1].data[353]/SI``).
* Setup after global route is -29.7 ps from ``u_tile4/feed_ready`` to
  ``u_feeder.read_ready``.
* Detailed route, GDS, sign-off, flat timing, power and IR of the top were
  not run.
