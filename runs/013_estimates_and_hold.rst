Wire estimates, hold cells and routed area of run 012
=====================================================

Run 013 is no flow run. It reads the databases of run 012 to find why the flow's estimates,
its hold repair and its routed area disagree with sign-off, and it sets the flow changes that
the next full run carries. Each OpenROAD session ran alone at 4 threads in the flow's own
setting (flow/setup.tcl, ``load_stage``).

Wire estimates against extraction
---------------------------------

The global-route timing of run 012 read the worst setup slack at -0.867 ns where extraction of
the same routed database (6_route, OpenRCX with the platform's rcx_patterns.rules, capacitance
x1.12 at slow) gives -0.427 ns. Ideas judged at global route were judged 0.44 ns too harshly.

The platform's wire settings give Metal2 to Metal5 between 0.63 and 2.54 ohm/um and each via
2 ohms. The extraction rules give 0.44 ohm/um on all four layers (RESOVER 0.00044), and the tech
LEF 20 ohms for Via1 to Via4. A least-squares fit of the extracted resistance of all 44,153 nets
to their lengths and via counts returns 0.44 ohm/um and 20.1 ohms. The rules give capacitance only
per neighbour distance, so it was fitted: the extracted capacitance of the 1,256 nets on the 900
worst extracted paths against the layer lengths that the estimate itself uses (found by estimating
with unit capacitance on one layer at a time). The slow and fast corners take sign-off's scale of
1.12 and 0.88.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um)
     - Set R (ohm/um)
     - Platform C (fF/um)
     - Extracted C per routed um
     - Set C (fF/um, typical)
   * - Metal2
     - 2.54
     - 0.44
     - 0.169
     - 0.144
     - 0.103
   * - Metal3
     - 1.54
     - 0.44
     - 0.183
     - 0.156
     - 0.154
   * - Metal4
     - 0.63
     - 0.44
     - 0.166
     - 0.124
     - 0.148
   * - Metal5
     - 0.68
     - 0.44
     - 0.086
     - 0.167
     - 0.177

Metal2 is set below its extracted value per routed um because the global-route guides carry
about twice the real length of short connections. Placement estimates, which have no layers,
take 0.88 ohm/um and 0.155 fF/um for signals and 1.0 ohm/um and 0.156 fF/um for clocks. The
values stand in ``fit_wire_rc`` in flow/setup.tcl.

Correlation on the same database (6_route of run 012, slow corner; error is estimate minus
extraction, so a positive error is optimistic):

.. list-table::
   :header-rows: 1

   * - Figure
     - Extracted
     - Platform settings
     - Fitted, unscaled
     - Fitted, scaled (set)
   * - Worst slack (ps)
     - -427
     - -867
     - -155
     - -375
   * - Total negative slack (ps)
     - -1,354
     - -9,944
     - -172
     - -1,808
   * - Top 10 endpoints, mean / largest error (ps)
     -
     - -400 / -638
     - +267 / +620
     - -6 / +294
   * - Top 50 endpoints, mean error / standard deviation (ps)
     -
     - -241 / 455
     - +156 / 207
     - -100 / 178
   * - 18 nets, estimate over extraction: capacitance / wire delay / slew (geometric mean)
     -
     - 1.01 / 0.66 / 0.80
     - 
     - 1.13 / 0.96 / 1.03

The platform's figures roughly double the capacitance of short nets (median ratio 2.16 below
20 um, 1.49 from 20 to 50 um) and halve that of long Metal5 nets (0.75 above 500 um). The eigen
paths run through 25 to 30 stages of small cells, so the surplus on short nets made them 0.57 to
0.65 ns slower than extracted. After the change the worst endpoints agree on average, and single
endpoints still scatter by about 180 ps, from nets whose coupling differs from the layer average
and from the coarse grid of the guides. About 0.3 ns of margin should still be kept on
global-route slack of eigen paths. Block-wide capacitance (0.105, 0.148, 0.125 and 0.166 fF/um)
read the top ten 93 ps optimistic and was not taken. Hold at the fast corner was not compared.

SRAM data-input slew
--------------------

Run 012 missed the SRAM pin limit on u_line_store.u_l0.u_macro A_DIN[38] and A_DIN[39] (0.760 ns
against 0.595 ns). Each pin is driven by an sg13g2_buf_1 (place7503, place7502) that the resizer
inside timing-driven global placement put beside its gather register, 300 to 320 um from the pin.
Placement estimated 0.052 pF of wire and 0.48 ns at the pin, under the limit, so no later repair
looked at it. Extraction gives 0.086 pF and 0.760 ns. The post-route ECO's ``repair_design``
reported the two violations and changed nothing (EST-0027: it works only from estimated
parasitics), with and without ``-match_cell_footprint``, which was therefore not the cause that
run 012's record gives. Eight of the 840 SRAM inputs were at 80% of their limit or more, all
driven the same way.

Fixes: placement repairs slew with a 40% margin (``repair_design -slew_margin 40``), which gives
each of those nets a buf_2 repeater for 799 um2, and the ECO upsizes the driver of every pin that
the extracted timing shows over its slew or capacitance limit. On run 012's final database that
step took both drivers to sg13g2_buf_2 and cleared both pins (0.391 and 0.381 ns).

Hold cells by path class
------------------------

The clock-tree stage repaired hold with a 0.15 ns margin on every endpoint. Hold cells on 5_cts,
by the class of the endpoints that they delay:

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Run 012
     - Run 006
   * - Functional flop data
     - 2,423
     - 2,740
   * - Scan shift data
     - 659
     - 761
   * - Functional and scan data on one net
     - 913
     - 1,036
   * - SRAM inputs
     - 445
     - 489
   * - SRAM and flop inputs on one net
     - 74
     - 113
   * - Output ports
     - 0
     - 0
   * - Other
     - 5
     - 17
   * - Total
     - 4,519
     - 5,156
   * - Serving only endpoints that met hold before repair, within the margin
     - 1,970
     - 2,259

Run 006 holds 5,156 hold cells on the same count, so the 1,333 that earlier notes gave for run 006
does not reproduce, and no class grew between the runs. Of the 1,970 cells spent only on the
margin, 20 served SRAM inputs. The others served flops whose hold does not move much at
extraction, at about 1.0 point of utilization. The scan stitch already grouped flops by clock
gate (4,968 of 8,417 shift links joined two flops on one gated net at placement), but the tree
builder's sink clustering split the groups, so after the tree only 2,250 links shared a leaf
buffer, and 1,513 of the 1,514 shift links that got a hold cell crossed two leaves.

Changes: the clock-tree repair keeps 0.05 ns on every endpoint and adds 0.10 ns of hold
uncertainty on the six SRAM clock pins for that repair alone, and the ECO repairs hold again on
the extracted routes with 0.06 ns. The scan stitch keeps the flops of one clock gate together
within each 40 um stripe, ordered by their mean position.

Routed area by kind
-------------------

Cell area added from 4_place to 7_final of run 012:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Points of core
   * - Clock tree (clkbuf, delaybuf, clkfan, axi_clk delay)
     - 3,797
     - 145,257
     - 4.52
   * - Hold cells (4,519 at the clock tree, 94 at the ECO)
     - 4,613
     - 75,328
     - 2.35
   * - Repair buffers
     - 21
     - 352
     - 0.01
   * - Antenna diodes
     - 77
     - 419
     - 0.01
   * - Cloned clock gate
     - 1
     - 31
     - 0.00
   * - Resizing of cells in both
     - 9
     - +24
     - 0.00
   * - Total
     -
     - 221,411
     - 6.89

Utilization counts standard cells (fill left out) and the six SRAMs over the core of 3,646.08 by
880.74 um: 53.3% at placement and 60.2% routed. The clock tree is the larger part. The tree
builder chose sg13g2_buf_16 as its sink buffer and for its wire segments, and 2,628 clock buffers
are still sg13g2_buf_16 after the ECO's trunk downsizing (119,206 um2, 3.7 points).

What was not run
----------------

None of these figures comes from a routed run with the changes. The 40% slew margin was derived
with the platform's wire settings and not again with the fitted ones. Whether flop endpoints need
any hold margin after extraction was not measured. The closure run records the effect of every
change.
