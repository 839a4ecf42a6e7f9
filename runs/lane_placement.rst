==============
Lane placement
==============

Commits: ``0aead09`` without scan, ``d9128f9`` with scan, both on the lane RTL of
``beb9df1``.

``make eq_lane-place`` took the lane from synthesis to detailed placement at
850 MHz: floorplan, power grid, timing-driven global placement, repair at the
slow and fast corners, detailed placement. The core is sized for 53% final
utilization with an assumed growth of 1.15 from synthesis to the routed lane;
the lane is 139.05 x 67.23 um, chosen so that the top's outline is 3:1.

The first run, without scan, met the period with margin::

    setup wns slow      96.6 ps
    hold wns fast        9.8 ps
    cells              24051 (taps and macros apart)
    slvt cells             0 (0.0%)

The worst path runs from the FFE update queue's bypass flag into the FFE
coefficient accumulators, 19 stages, with the update's saturation logic as the
largest part::

    u_rx.u_queue.ffe_bypass$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   103.0
    _39675_/Y (AND5x1_ASAP7_75t_L)                             938.3
    u_rx.u_ffe.accumulator[56]$_DFFE_PP_/D                    1033.1
    required                                                  1141.5

The precoder's one-cycle first-tap loop has +273.6 ps of slack. With the scan
flops swapped in after the floorplan and the single chain of 2,778 flops
stitched by location after global placement, the slack fell by 11 ps:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Hold at FF (ps)
     - Cells
     - Cell area (um2)
   * - no scan
     - +96.6
     - +9.8
     - 24,051
     - 3,193
   * - scan
     - +85.5
     - +9.8
     - 24,109
     - 3,405

Utilization is 44.2% after placement against the 53% target. The growth factor
of 1.15 was an assumption; it is corrected once the routed lane shows the real
growth. Clock tree, routing and extraction were not run in this record.

