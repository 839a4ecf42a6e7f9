=============
Top placement
=============

Commit: ``5db7c29``, with the lane views of the placed lane of ``0aead09``.

The top was placed at its real clocks with the eight lanes as copies of one
hardened block, from views written from the placed lane database (ideal clocks,
so the lane's internal clock latency is not yet in them). The outline follows
from the lane: 604.26 x 201.69 um, 3.00:1, with margins of 6.05 um west and
east, a south strip of 45.09 um, a north margin of 10.26 um, column channels of
11.99 um and a row channel of 11.88 um. The PLL keep-out runs from (139.05, 0)
to (184.09, 35) um, with a 10.09 um band above it; the floorplan check found no
cell, row, pin, wire or grid inside it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - ``dsp_clk``
     - +109.8
     - +15.0
   * - ``afe_rx_clk``
     - +259.2
     - +10.0
   * - ``afe_tx_clk``
     - +101.1
     - +16.1
   * - ``apb_clk``
     - +4042.7
     - +10.2
   * - crossing bounds
     - +758.8
     -

The worst path is the idle scan output of chain 2 in functional mode, held to
half a period of its clock; the worst ``dsp_clk`` path runs from
``pcs_tx_valid[0]`` to lane 0's ``ft_txsym_in[5]`` (+109.8 ps). Synthesis gave
11,160 cells of the top's own; placement ends at 12,401 (2,251 um2, 2 SLVT),
besides 1,748 end caps and 2,661 taps.

Without a fence, the placer put the deskew control and sequencers in the
channel between columns 0 and 1, not at the west end of the strip, and the
``pcs_tx_valid`` gating runs to the credit logic in the strip and back. A fence
for the control group was dropped, because the scan swap rebuilds every flop
and empties the fence's group (the placer then stops with GPL-0304). Clock
tree, routing, power sources and IR drop were not run.

.. image:: visor_eq_place.png
