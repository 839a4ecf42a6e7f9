======================================
Top with the register handshake mended
======================================

Commit: ``5c66266``. The RTL is that of ``791eeb7``: the register handshake of
``f81837b``, in which every register access after ``apb_presetn`` is
performed once, with a read's copy judged without its unused data field
(the four-state run, which leaves PWDATA undriven in a read, found the first
access of ``f81837b`` never answered). The lane is the routed
lane of ``929a7ce`` with its sign-off of *Top with a wires-only band* (SIGNOFF
PASS), whose files did not change. The top ran with ``make`` from synthesis
on, in a development checkout with the lane's databases kept and marked
current with ``make -t``.

Causes
======

The sign-off of ``0020519`` (*Top with a wires-only band*) left four misses
of the top's layout, whose causes were read from its databases:

- ``afe_rx_clk`` port skew, 70.6 ps at SS against 62.5 ps. The tree builder's
  estimate of the wires takes no way round the keep-out, so a leaf west of it
  drove six RX FIFO clock gates east of it round the keep-out's top.
- Clock slew at TT, 75.9 ps at six pins against 60 ps. The tree stage cut the
  column 0 channel group into two leaves along x alone, each spanning about
  100 um of the west margin.
- Hold at FF, -18.6 ps at the ``pcs_tx_sym`` inputs of port 0. Their
  registers hang on the north margin's delay chains, which are balanced to the
  lanes at SS and come about 70 ps after the ports' mean at FF. The repair on
  the routed wires left -7.0 ps in the flow's view, and the sign-off's
  reference register stood 11.5 ps later.
- Hand-off read-back, the lane's shift-mode setup at SS 12.2 ps below its
  sign-off. In shift mode ``scan_en`` holds every clock gate's SE at 1, and
  OpenSTA then passes no clock through the gate, so the hand-off's SDC took
  the mean arrival over the ungated registers alone and named
  ``u_rx.u_ffe.product_low[97]`` as the reference, where the sign-off names
  ``u_rx.u_queue.entry_dfe_step[98]`` in both modes. Flat timing did the same
  at the top, which gave its shift-mode hold misses at ``afe_rx_data``.

Fix
===

- The tree stage splits every clock net whose loads stand below the
  keep-out's top on both sides of it. The loads on the far side from the
  buffer move to a copy of the buffer at their centroid, fed from the same
  net, and delay buffers join the copy's input while its loads come more than
  half a buffer early on placement estimates.
- The tree stage then routes the die globally and balances the RX FIFO words
  on those routes: every clock gate or gate clone whose words come more than
  30 ps before those of the latest gate at SS takes delay buffers at its clock
  input, in two rounds, each on new global routes.
- A channel group above the strip is split in halves across its longer side
  until each part spans at most 30 um. The margin groups keep their runs
  along x.
- A tree buffer that drives a single register moves to it, and a register
  that hangs on a branch net more than 15 um from its buffer gets a leaf
  buffer of its own beside it (68 in the run below).
- The strip port group takes every ``pcs_tx_`` port register that the placer
  leaves in the strip, the symbol and mark registers too. In the second run
  below, port 1's ``transfer_mark`` stood in the strip on the strip's tree and
  came 42.6 ps after the top's port registers' mean at SS.
- Up to three delay cells stand behind each ``pcs_tx_sym`` and ``pcs_tx_mark``
  input, until its hold slack on placement estimates is 40 ps above the
  repair margin. ``pcs_tx_valid``'s port net is kept from hold repair, since
  an HB4 that the tree stage put there cost the credit path to ``tx_ready``
  80.8 ps at SS (-76.7 ps at global route) while the port's hold slack at FF
  was 91 ps or more.
- Flat timing and the hand-off's SDC release the clock gates before the
  constraints are read, so that in shift mode the mean arrival counts the
  gated registers, as the sign-off counts it.

Trials
======

Each trial ran the tree stage and the global route from the same placement,
and a probe (sta on the global route's estimate, one corner a session) took
the RX FIFO words' clock arrivals and the clock pin slews. The ``afe_rx_clk``
figure is the largest distance of a word's arrival from the words' mean at SS,
the sign-off's port skew over the same registers. The first two rows ran on
the placement of ``0020519``, the next four on that of ``f81837b`` and the
last two on that of ``791eeb7``, whose read compare changed the placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - ``afe_rx_clk`` words at SS
     - Clock pins over 60 ps at TT
     - Setup at SS, global route
   * - ``0020519`` as routed then
     - 46.5 ps (early -29.6 ps); the sign-off later read 70.6 ps
     - 14, worst 105.6 ps
     - -39.8 ps
   * - copies across the keep-out, channel groups by span
     - 61.6 ps (early, the gates east of the keep-out)
     - 5, worst 66.0 ps
     - -4.2 ps
   * - the same on ``f81837b``, copies balanced on placement estimates
     - 72.7 ps (late, column 0 behind a wire round the keep-out)
     - 0
     - +2.1 ps
   * - RX FIFO gates balanced on one global route, spread 50 ps
     - 53.9 ps
     - 0
     - -1.0 ps
   * - two rounds, spread 30 ps, strip port group for every ``pcs_tx_``
       register
     - 24.2 ps
     - 0
     - -76.7 ps, ``pcs_tx_valid[0]`` to ``tx_ready`` behind an HB4
   * - ``pcs_tx_valid``'s port net kept from hold repair
     - 23.0 ps
     - 0
     - -17.6 ps, ``scan_in[10]`` to lane 6
   * - the same on ``791eeb7``
     - 20.0 ps
     - 1, ``data_mode[0]`` at 186.0 ps behind a wire repeater on a branch
       net
     - -120.9 ps, ``pcs_tx_valid[0]`` to ``tx_ready``
   * - single registers beside their buffer, leaf buffers for registers on
       branch nets (the run below)
     - 17.2 ps
     - 0, worst 55.8 ps
     - -130.8 ps, ``pcs_tx_valid[0]`` to ``tx_ready``

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement
     - 6 min
     - setup +167.1 ps (ideal clocks), hold +9.0 ps; 708 hold buffers
   * - ``5_cts``
     - 414 s
     - 7 buffer copies beyond the keep-out, 76 wide-leaf copies and 73 buffers
       moved to their registers, 68 leaf buffers on branch nets, RX FIFO
       gates from 375.7 to 457.1 ps at SS, then 414.6 to 454.7 ps, with 131
       and 20 delay buffers; setup +35.1 ps, hold +10.0 ps; 625 hold buffers
   * - ``5_1_grt``
     - 259 s
     - overflow 0; setup -130.8 ps (``pcs_tx_valid[0]`` to ``tx_ready``), hold
       +4.2 ps at FF and -7.3 ps at SS; 331 hold buffers
   * - ``5_2_route``
     - 2,642 s at 14 threads
     - markers 8,505, 1,073, 692, 37 and 10 after iterations 0 to 4
   * - ``5_3_eco``
     - 1,823 s
     - before repair setup +20.4 ps, hold -10.8 ps; 53 slew buffers on 62
       nets, 28 repeaters, 28 hold buffers, 200 touched nets; markers 2,332
       after the incremental pass, then 294, 3 and 0; after it setup -6.3 ps
       (``pcs_tx_valid[0]`` to ``tx_ready``), hold -19.9 ps
   * - ``5_4_eco``
     - 1,752 s
     - 1 slew buffer on 3 nets, 15 repeaters, 9 hold buffers, 33 touched nets;
       markers 1,134 after the incremental pass, then 28 and 0; after it
       setup +1.8 ps, hold +5.3 ps
   * - ``6_final``
     - 104 s
     - fill, DEF, netlist, GDS

The setup figures are the flow's, on its own extraction from ``5_2_route``
on. The picture is the final stage's, scaled down:

.. image:: visor_eq_route_once.png
   :alt: Routed top of 5c66266: eight lanes, the south strip and the PLL keep-out

Sign-off
========

``make visor_eq-signoff`` took 20 minutes. The lane's files did not change,
so its sign-off of *Top with a wires-only band* stands for ``levels``::

    PASS  crossings    20 of 20 items passed, 108 s
    PASS  gatesim      24 of 24 items passed, 421 s
    FAIL  electrical   6 of 13 items passed, 571 s
    FAIL  slack        33 of 34 items passed, 572 s
    FAIL  clocks       28 of 30 items passed, 795 s
    PASS  routing      6 of 6 items passed, 1053 s
    PASS  drc          3 of 3 items passed, 1089 s
    PASS  ir           2 of 2 items passed, 1185 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail top_logic_power_mw: 6.5746 (at most 6)
    SIGNOFF FAIL visor_eq (not signed off): 25 passed; failed: slack, clocks, electrical, goals, record

``slack`` and ``clocks`` failed only on their pending rows, under which
nothing failed any more, and those rows are gone. With ``signoff/pending``
rewritten for this run the open items are the power goal, the port buffers
of ``pcs_tx_valid``, the slew at the second ECO stage's repeaters and the
record figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``0020519``
     - This run
   * - setup at SS
     - +37.2 ps
     - +16.3 ps
   * - hold at FF
     - -18.6 ps (``pcs_tx_sym[5]``)
     - +5.3 ps
   * - port skew at SS, ``afe_rx_clk`` (limit 62.5 ps)
     - 70.6 ps
     - 56.3 ps, ``u_rx_fifo.u_write_clear.u_sync.data_out[0]`` early
   * - port skew at SS, ``dsp_clk`` (limit 58.8 ps)
     - 53.4 ps
     - 27.2 ps
   * - port skew at SS, ``afe_tx_clk`` (limit 62.5 ps)
     - within the limit
     - 54.7 ps
   * - clock slew at TT (limit 60 ps)
     - 75.9 ps, 6 pins over
     - 34.9 ps
   * - signal slew (limit 0.32 ns)
     - 0.396 ns at SS, 11 pins over
     - 0.356 ns at FF, 10 to 14 pins over
   * - port buffers
     - pass
     - ``pcs_tx_valid[0]`` and ``[1]`` without one
   * - static IR drop, VDD and VSS
     - 0.81%, 0.76%
     - 0.81%, 0.77%
   * - power in all, in the top's own cells (goal 6.0 mW)
     - 94.73 mW, 5.688 mW
     - 95.62 mW, 6.575 mW

Causes of what stays open, read from the sign-off's instance power and the
flow's scripts:

- Power: of the top's 6.575 mW, the tree stage's new clock buffers draw
  0.867 mW: the 68 leaf buffers for registers on branch nets 0.463 mW, the
  151 delay buffers of the RX FIFO gates 0.342 mW and the 10 copies across the
  keep-out 0.062 mW.
- Port buffers: ``set_dont_touch`` on the ``pcs_tx_valid`` nets stands in the
  top's clock settings, which every stage reads, so the floorplan's port
  buffering left those nets alone as well as hold repair did.
- Slew: the second ECO stage's own repeaters, as in ``0020519``.

Flat timing and the own checks
==============================

``make flat-timing`` on the sign-off's netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +15.9 ps
     - +12.0 ps
   * - func, FF
     - +227.4 ps
     - +5.3 ps
   * - shift, SS
     - +785.5 ps
     - +12.0 ps
   * - shift, FF
     - +949.5 ps
     - +5.3 ps

With the clock gates released before the constraints are read, the shift
mode's reference registers are the sign-off's, and the hold misses of
``0020519`` in shift mode (-3.7 and -6.4 ps) are gone. The scan shift of the
top passes (12 chains, 26,504 flops, no wrong bit), and so does its
four-state run on the netlist of ``791eeb7`` (654 cycles, no unknown control
bit). ``make own-checks`` passes every item: the lane's utilization
53.05%, the channels (11.664 and 9.990 um), the outline (2.943:1), the
keep-out in the database and on the GDS's 43 layers, SLVT 0.27% and 1.16%,
and the IR sum, 1.093% on VDD and 1.079% on VSS. ``make output-compare`` gives 27 of 36 of the top's
comparisons equal and 9 of 9 of the lane's, and ``make bench-parity-fault``
passes.

Hand-off
========

``make handoff`` and ``make handoff-readback``: every view was written, and
all 18 read-back comparisons lie within 10 ps, the largest difference 0.4 ps
(the top's functional setup at SS). The lane's shift-mode setup at SS now
reads +241.5 ps, as its sign-off does.

Not run: a release run from a clean checkout, and the lane's sign-off, whose
inputs did not change.

Next
====

- Set the ``pcs_tx_valid`` nets' ``dont_touch`` only once the port buffers
  stand, from the tree stage on.
- Bring the top's power back under 6.0 mW: light leaf buffers (BUFx4 or
  smaller) for the registers on branch nets, whose 68 buffers draw
  0.463 mW, and fewer delay buffers for the RX FIFO gates, for example by
  balancing the gates' roots rather than each gate.
- Balance the RX FIFO clear synchronizer's register with the words, since it
  is the earliest of the 1,281 port registers of ``afe_rx_clk``.
