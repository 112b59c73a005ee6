=====================================
Top: second rework and first route
=====================================

Run 10 took the top RTL of commit 3221409 through synthesis and placement
(``make -f flow/flow.mk place-top``, eight threads) and then on through the
tree, routing and GDS as a trial pass that repairs hold alone
(``KDIR_HOLD_ONLY=1``, ``SKIP_INCREMENTAL_REPAIR=1``), since the setup misses
belong to the RTL. The slice came from run 9.

1. RTL changes
==============

Each mesh port's result intake now arbitrates on offers that come from
registers a cycle ahead, and takes whether a result is there and its data in
the last gates. The crossbar offers its forwards a cycle ahead in the same
way, the hold-list keys and the strip copies of the other row's keys are
registered per entry, and the constructs that Icarus could not compile were
rewritten, so the four-state reset simulation now runs on the committed RTL.
The twelve bench runs pass at seeds 1 to 5 with the same figures as before.

2. Placement
============

The table compares run 10 with run 7, the placement of the first rework.
Timing is ``func`` at SS with ideal clocks and placement parasitics
(``make -f flow/flow.mk report-top``).

.. table:: Top placement before and after the second rework

   ==============================  ===============  ===============
   Figure                          Run 7            Run 10
   ==============================  ===============  ===============
   Synthesised cells               153,991          160,301
   Flops                           28,633           29,781
   Worst setup slack               -2,091.4 ps      -1,489.5 ps
   Total negative slack            -13.2 us         -7.1 us
   Worst hold slack (ideal)        +7.8 ps          +12.4 ps
   Standard cell area              n/a              28,655 um2
   Die                             n/a              438.5 x 531.4 um
   Strips, north / south           n/a              63.7 / 62.6 um
   ==============================  ===============  ===============

The picture shows the placed top of run 10: the slices in two rows, the
strips along the north and south edges, and the top's cells in the strips
and in the channel between the rows.

.. image:: pictures/kdir_placed.png
   :width: 450
   :alt: kdir after placement, run 10

The worst path now runs from one dispatcher's result buffer to another's, in
the same strip, and crosses the die on the way:

::

   Startpoint: u_north.g_dispatch[3].u_dispatch.u_buffer.offered_q$_SDFF_PP0_
   Endpoint: u_north.g_dispatch[0].u_dispatch.u_buffer.ticket_q[4]$_DFF_P_
        1    1.4   31.6   59.4   59.4 v .../u_buffer.offered_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    3.5   23.9  173.2  273.6 v place158110/Y (BUFx6f_ASAP7_75t_L)
        2   11.1   40.0  202.6 1189.8 ^ place114794/Y (BUFx6f_ASAP7_75t_L)
        1   35.5  328.0  141.4 1848.0 v _223467_/Y (AO21x1_ASAP7_75t_L)
                               2590.2 ^ .../u_buffer.ticket_q[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              -1489.5   slack (VIOLATED)

Repeaters of 150 to 200 ps each carry the path between the strips, and logic
accounts for less than a quarter of it. The worst 3,000 endpoints fall into
path classes that cross between the north and south strips three or four
times a cycle. The placer keeps neither strip's registers in its own strip,
and cells of north-only paths were placed in the south strip and in the
channel between the rows. The next run puts fences on each strip's registers
and registers the four loops that cross twice in a cycle: the result offer
and take, the input queue offer and accept, arrival and admission, and
admission against the far strip's serve order.

3. Clock tree
=============

The tree step balanced ``clk`` against the slices' insertion delay from their
views with 471 delay buffers. The stock metrics report of the tree stage had
not ended after 35 minutes and was stopped; the top now sets
``SKIP_REPORT_METRICS``. The post-tree hook then found 22,956 endpoints with
hold misses, the worst -373.5 ps on a scan input, with a total of -639 ns.
Hold repair timed the whole design again for every buffer, and had inserted
none after 40 minutes; with ``-allow_setup_violations`` it was no faster.
The trial pass therefore goes on to routing without any repair after the
tree (``KDIR_NO_REPAIR``), and hold is judged from the tree itself.

The tree was read at the slow corner with placement parasitics. The
latencies at the top's own registers are binned below, with one register
of each bin.

::

    latency  registers  example
    1300 ps       43  u_south.g_dispatch[3].u_dispatch.u_buffer.entry_q[191]$_DFF_P_/CLK
    1375 ps     3790  ready_q$_SDFF_PP0_/CLK
    1400 ps     7312  _279736_/CLK
    1425 ps     7542  u_north.g_dispatch[0].u_dispatch.g_place[1].entry_q[3]$_DFF_P_/CLK
    1450 ps     4700  u_north.g_dispatch[0].u_dispatch.forward_valid_q$_SDFF_PP0_/CLK
    1500 ps     2217  _279737_/CLK
    1600 ps        6  u_north.g_dispatch[2].u_dispatch.g_victim[0].entry_q[17]$_DFF_P_/CLK
    2000 ps       19  u_north.g_dispatch[2].u_dispatch.u_buffer.count[0]$_SDFF_PP0_/CLK
    2025 ps       20  u_north.g_output[0].u_output.u_buffer.count[0]$_SDFF_PP0_/CLK

The slices' clock pins sit at 1,000 to 1,050 ps, so with their own 290 ps
inside, their registers are balanced to the top's at about 1,400 ps. That
insertion is more than the period. Three causes show in the worst hold path,
which ends at ``u_north.g_output[3].u_output.shadow_q[105]`` at -598.7 ps
with these parasitics:

- the clock pin stands on the north edge, far from the tree's root, and the
  tree step's own clock-net repair buffered that wire (``wire160397``,
  232 ps); the placed database still had all 6,355 sinks on the pin's net
- the register tree waits in a chain of 18 delay buffers (about 430 ps) for
  the slices, while the clock gates hang on the macro tree with chains of
  their own
- several levels of the register tree drive 180 to 290 ps of unbuffered
  wire, which the tree's M5 wire estimate did not foresee, and the 39
  registers at 2,000 ps sit behind three of them

The next tree for the top starts from a clock pin placed in the middle of
the north edge with its trunk on the upper layers, and balances the gated
branches with the free ones.

4. Strip fences
===============

Run 12 tried to keep each strip's logic in its strip. The top was
synthesised with its two strip modules kept (``SYNTH_HIERARCHICAL=1``,
``SYNTH_MINIMUM_KEEP_SIZE=60000``), and ``flow/floorplan_top.py --fences``
put each module in an exclusive region over its strip, with the top's own
cells and the repeaters between the strips outside. The slice views were
those of run 11. The table compares it with run 10.

.. table:: Top placement with and without strip fences

   ==============================  ===============  ===============
   Figure                          Run 10           Run 12
   ==============================  ===============  ===============
   Synthesised cells               160,301          167,210
   Cells in the north / south      n/a              81,463 / 82,002
   fence
   Worst setup slack               -1,489.5 ps      -1,888.8 ps
   Total negative slack            -7.1 us          -8.9 us
   Worst hold slack (ideal)        +12.4 ps         +9.4 ps
   ==============================  ===============  ===============

The worst path now stays inside the north strip, from a mesh port's pin
register to a dispatcher's victim place, and still runs through five
repeated wires of 150 to 160 ps:

::

   Startpoint: u_north/g_port[0].u_port.pin_flit_q[6]$_DFF_P_
   Endpoint: u_north/g_dispatch[2].u_dispatch.place_victim_q[0]$_SDFFE_PP0P_
        1   36.9   59.3  159.4  303.6 ^ u_north/place131312/Y (BUFx6f_ASAP7_75t_L)
        1    2.6   21.3  152.4  669.2 v place124549/Y (BUFx6f_ASAP7_75t_L)
        3    5.5   25.3  160.3  862.2 v place124548/Y (BUFx6f_ASAP7_75t_L)
                              -1888.8   slack (VIOLATED)

A strip is 434 um long and 64 um high, and each mesh port and each
dispatcher reaches the whole row in one cycle, so the fences turn trips
between the strips into trips along them. Fences stay off in the flow. The
paths need register stages in the RTL between the ports and the
dispatchers and between the dispatchers and the crossbar outputs, whatever
the placement.

5. Early sign-off of the tree
=============================

``signoff run signoff/kdir.toml --early`` on the database after the tree
(``4_cts.odb``) passed its five checks (lock, placement, exceptions,
constrained, sdc) over 124,660 timed endpoints, with 18 exceptions covering
1,592 endpoints, so the top's constraints hold on the built tree.

6. Global routing
=================

Global routing of run 10 (no repair after the tree) was stopped twice: once
after 7 of its 30 overflow iterations at about 3.5 minutes each, and again
with 5 iterations a round, when the router kept dropping the tree's
non-default rules and starting new rounds. Its report at the fifth
iteration lists 10,000 horizontal and 10,000 vertical overflowed cells (the
report's cap), which fall as below.

.. table:: Overflow of run 10 at the fifth iteration

   ======================  ===================  =================
   Region                  Horizontal overflow  Vertical overflow
   ======================  ===================  =================
   North strip             26,831               1
   Over the slices         12,691               30,462
   Channel between rows    403                  0
   South strip             3,008                130
   ======================  ===================  =================

Above the slices only M7 carries the top's signals, and the vertical
overflow there comes from the placement's trips between the strips. The
north strip's horizontal overflow comes from its crossbar and port buses.
Both need the register stages and the duplicates removed of
``top_study.rst`` before the top can route. No detailed routing, GDS, full
sign-off, flat timing, scan shift or IR map of the top was reached.

7. Clock pin in the middle of the north edge
============================================

Run 13 repeated run 10 from its netlist with ``clk`` constrained to the
middle 8 um of the north edge (``flow/floorplan_top.py``), through placement
and the tree, again without repair after the tree. The register latencies
at the slow corner with placement parasitics compare as follows.

.. table:: Top register clock latency with the clock pin moved

   ==============================  ===============  ===============
   Figure                          Run 10           Run 13
   ==============================  ===============  ===============
   First buffer after the pin      232 ps           17 ps
   Register latency, range         1,300 to         1,200 to
                                   2,040 ps         1,550 ps
   Registers beyond 1,600 ps       49               0
   Slice clock pins                1,000 to         875 to
                                   1,050 ps         1,175 ps
   Worst hold, no repair           -625.0 ps        -309.6 ps
   ==============================  ===============  ===============

The worst hold is now an input port (``mesh0_req_flit[20]`` to its pin
register), whose budget counts from the mean clock arrival while its
register's clock arrives about 310 ps after that mean. The pin placement stays in the flow. The spread
of 350 ps over the top's registers and of 300 ps over the slices' clock pins
still needs a balanced tree before hold repair can finish.
