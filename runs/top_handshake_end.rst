===========================================
Top with the handshake run to the end
===========================================

Commit: ``71136bf``. The RTL is that of ``c5a8ce5``: ``apb_presetn`` does not
reset the register handshake's request, so an access that the reset cuts runs
its handshake to the end and the next access waits for it (*Visor-EQ
specification*, section APB to dsp_clk). The lane is the routed lane of
``929a7ce`` with its sign-off of *Top with a wires-only band* (SIGNOFF PASS),
whose files did not change. The top ran with ``make`` from synthesis on, in a
development checkout with the lane's databases kept and marked current with
``make -t``.

Causes
======

The sign-off of ``5c66266`` (*Top with the register handshake mended*) left
two misses that the layout before it had met, read from its instance power and
the flow's scripts:

- The top's own power, 6.575 mW against 6.0 mW. The tree stage's leaf buffers
  for registers on branch nets were BUFx12s (68, 0.463 mW), since the light
  tree pass changes only leaves with registers and no clock gate, and the
  RX FIFO gates' delays were BUFx4s (151, 0.342 mW). The tree builder's own
  49 BUFx12 delay links drew 0.381 mW, most of them links that drive one pin.
- Port buffers of ``pcs_tx_valid[0]`` and ``[1]``. ``set_dont_touch`` on the
  port nets stood in the top's clock settings, which every stage reads, so
  the placement stage's port buffering skipped them.

Fix
===

- Leaf buffers for registers on branch nets are BUFx4s.
- A delay link of the tree builder that drives one pin becomes a BUFx4.
- Leaves of up to ten registers, not eight, become BUFx4s.
- The RX FIFO gates' delays are BUFx2s, which give about a BUFx4's delay at
  SS for half its internal energy, and the gates' spread on global routes is
  40 ps instead of 30 ps.
- The ``afe_tx_data`` registers are balanced at their leaf buffers' inputs in
  the same two global-route rounds as the RX FIFO words, to a spread of
  40 ps.
- ``set_dont_touch`` goes on the net behind each ``pcs_tx_valid`` input
  buffer, once the tree is built.

Trials
======

A probe swapped buffer types on the global routes of ``5c66266`` and took
the port registers' clock arrivals at SS (sta on the global route's estimate,
one corner a session). A trial tree stage and global route then ran on the
RTL of ``9552ff1``.

.. list-table::
   :header-rows: 1

   * - Trial
     - RX FIFO words at SS
     - RX FIFO clear synchronizers at SS
     - ``afe_tx_data`` at SS
   * - ``5c66266`` as routed then
     - 424.8 to 456.5 ps
     - 371.1 ps
     - 250.8 to 316.4 ps
   * - every tree builder delay link and branch leaf a BUFx4
     - 441.4 to 521.6 ps
     - 422.8 ps
     - 249.8 to 315.5 ps
   * - only single-load links and branch leaves as BUFx4
     - 430.7 to 460.2 ps
     - 422.8 ps
     - 249.8 to 315.5 ps
   * - HB2 delay cells for links and gate delays
     - 444.7 to 606.3 ps
     - 740.6 ps
     - 249.8 to 315.4 ps
   * - trial tree of ``9552ff1`` (single-load links, leaves of eight)
     - 389.0 to 442.0 ps
     - 393.7 ps
     - 263.6 to 354.2 ps
   * - the run below
     - 338.7 to 382.6 ps
     - 370.0 ps
     - 307.8 to 342.2 ps

In the trial tree, port 0's ``afe_tx_data`` registers beyond the keep-out came
90 ps after port 1's, against 66 ps in ``5c66266``, which the balance of
``afe_tx_data`` above answers.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement
     - 3 min
     - setup +133.4 ps (ideal clocks), hold +9.8 ps; 733 hold buffers
   * - ``5_cts``
     - 356 s
     - 9 buffer copies beyond the keep-out, 77 wide-leaf copies and 74
       buffers moved to their registers, 52 leaf buffers on branch nets, 614
       light leaves and 268 light gate roots, 28 light delay links; RX FIFO
       gates from 292.2 to 387.7 ps at SS, then 334.2 to 387.6 ps, with 118
       and 36 delay buffers; ``afe_tx_data`` leaves from 251.8 to 348.8 ps,
       then 300.1 to 348.8 ps, with 10 and 2; setup +21.5 ps, hold +9.5 ps;
       699 hold buffers
   * - ``5_1_grt``
     - 241 s
     - overflow 0; setup -153.1 ps (``pcs_tx_valid[0]`` to ``tx_ready``), hold
       -16.6 ps at FF; 630 hold buffers
   * - ``5_2_route``
     - 2,951 s at 14 threads
     - 26 markers
   * - ``5_3_eco``
     - 3,869 s
     - before repair setup +34.4 ps, hold -14.9 ps; 43 slew buffers on 61
       nets, 33 repeaters, 58 hold buffers, 250 touched nets; markers 2,332
       after the incremental pass, then 298, 39 and down by one or two a step
       to 1 after 13 steps; after it setup -36.2 ps (``pcs_tx_valid[0]`` to
       ``transfer``), hold +0.5 ps
   * - ``5_4_eco``
     - 2,030 s
     - 1 slew buffer on 9 nets, 20 repeaters, 5 hold buffers, 40 touched
       nets; markers 1,272 after the incremental pass, then 71, 2 and 1
       through six steps; after it setup -30.7 ps (``pcs_tx_valid[0]`` to
       ``tx_ready``), hold +4.9 ps
   * - ``6_final``
     - 86 s
     - fill, DEF, netlist, GDS

The setup figures are the flow's, on its own extraction from ``5_2_route``
on. The picture is the final stage's, scaled down:

.. image:: visor_eq_route_handshake.png
   :alt: Routed top of 71136bf: eight lanes, the south strip and the PLL keep-out

Sign-off
========

``make visor_eq-signoff`` took 22 minutes. The lane's files did not change,
so its sign-off of *Top with a wires-only band* stands for ``levels``::

    PASS  power        6 of 6 items passed, 468 s
    FAIL  electrical   7 of 14 items passed, 629 s
            fail pending/port_buffers: nothing fails under the pending row visor_eq:electrical:port_buffers: remove the row
            fail slew/func/FF: 12 pins over; worst eco_5_4_slew8351/A 0.4496 ns (at most 0.32), eco_5_4_slew8355/A 0.4496 ns (at most 0.32)
    FAIL  slack        32 of 33 items passed, 630 s
            fail setup/func/SS: -0.045181 ns (at least 0), pcs_tx_valid[0] to g_tx[0].u_tx_credit.tx_ready$_DFF_P_/D; 1 of 9294 endpoints miss, by 0.04518 ns in all
    PASS  clocks       28 of 28 items passed, 852 s
    PASS  drc          3 of 3 items passed, 1017 s
    FAIL  routing      5 of 6 items passed, 1296 s
            fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: net7015 and obstruction
    FAIL  goals        8 of 9 items passed, 0 s
            fail pending/top_logic_power_mw: nothing fails under the pending row visor_eq:goals:top_logic_power_mw: remove the row
    SIGNOFF FAIL visor_eq (not signed off): 25 passed; failed: routing, slack, electrical, goals, record

The port buffers and the power goal failed only on their pending rows, under
which nothing failed any more, and those rows are gone, as are the record rows
of the timed and excepted endpoints. ``signoff/pending`` now lists the setup
miss, the slew at the second ECO stage's repeaters, the M2 marker and the
record figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``5c66266``
     - This run
   * - setup at SS
     - +16.3 ps
     - -45.2 ps, ``pcs_tx_valid[0]`` to ``tx_ready``
   * - hold at FF
     - +5.3 ps
     - +4.9 ps
   * - port skew at SS, ``afe_rx_clk`` (limit 62.5 ps)
     - 56.3 ps
     - 33.0 ps
   * - port skew at SS, ``afe_tx_clk`` (limit 62.5 ps)
     - 54.7 ps
     - 52.2 ps, ``g_tx[0].u_tx_fifo.read_pointer[2]`` early
   * - port skew at SS, ``dsp_clk`` (limit 58.8 ps)
     - 27.2 ps
     - 53.8 ps, ``g_tx[1].u_tx_credit.transfer_sym[14]`` early
   * - clock slew at TT (limit 60 ps)
     - 34.9 ps
     - 33.4 ps
   * - signal slew (limit 0.32 ns)
     - 0.356 ns at FF, 10 to 14 pins over
     - 0.450 ns at FF, 12 to 13 pins over
   * - port buffers
     - ``pcs_tx_valid[0]`` and ``[1]`` without one
     - pass
   * - routing markers
     - 0
     - 1 (M2 spacing to an obstruction)
   * - static IR drop, VDD
     - 0.81%
     - 0.81%
   * - power in all, in the top's own cells (goal 6.0 mW)
     - 95.62 mW, 6.575 mW
     - 94.91 mW, 5.864 mW

Causes of what stays open, read from the sign-off's timing reports and the
ECO stages' logs:

- Setup: the path from ``pcs_tx_valid[0]`` runs through a hold buffer on the
  port net (``hold8301``, 22 ps), which the first ECO stage's hold repair put
  ahead of the input buffer, since the flow keeps only the net behind that
  buffer from hold repair. The rest of the miss is the wire from the north
  pins to the strip, where ``eco_5_3_slew8276`` alone takes 165 ps. Before
  the first ECO stage's repair the path met setup by 34.4 ps.
- Slew: the second ECO stage's own repeaters, as in ``5c66266``.
- Routing: the second ECO stage's marker steps held one M2 marker through
  six steps.

Flat timing and the own checks
==============================

``make flat-timing`` on the sign-off's netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - -45.5 ps
     - +10.5 ps
   * - func, FF
     - +190.1 ps
     - +4.9 ps
   * - shift, SS
     - +692.6 ps
     - +10.5 ps
   * - shift, FF
     - +921.1 ps
     - +4.9 ps

The functional setup miss is the sign-off's path. The scan shift of the top
passes (12 chains, 26,447 flops, no wrong bit), and so does its four-state
run on the netlist of ``c5a8ce5`` (654 cycles, no unknown control bit, 3 APB
completions to 3 requests). ``make own-checks`` passes every item: the lane's
utilization 53.05%, the channels (11.664 and 9.990 um), the outline
(2.943:1), the keep-out in the database and on the GDS's 43 layers, SLVT
0.27% and 1.15%, and the IR sum, 1.093% on VDD and 1.078% on VSS.
``make output-compare`` gives 27 of 36 of the top's comparisons equal and 9
of 9 of the lane's, and ``make bench-parity-fault`` passes.

Hand-off
========

``make handoff`` and ``make handoff-readback``: every view was written, and
all 18 read-back comparisons lie within 10 ps, the largest difference 0.3 ps
(the top's functional setup at SS, -45.2 ps against flat timing's -45.5 ps).

Not run: a release run from a clean checkout, and the lane's sign-off, whose
inputs did not change.

Next
====

- Keep the ``pcs_tx_valid`` port nets from hold repair too, not only the nets
  behind their input buffers.
- Shorten the credit path from the north pins to the strip, for example by
  placing the ``pcs_tx_valid`` logic of each port beside its ``tx_ready``
  register, so that no ECO slew repeater lands on it.
- Space the second ECO stage's slew repeaters so that their own inputs stay
  within the slew limit, and clear the last M2 marker in that stage.
