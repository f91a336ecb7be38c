Run 10: the pipelined RTL through the flow on sign-off parasitics
=================================================================

Commit e6c4bde, a clean clone with an empty build folder, ``make eco`` on eight threads: the RTL of
commit 359fb6c (register read and ``NOISE`` write pipelined, APB access in the access phase), the
flow of run 08 and the own clock tree of commit a92ef29 without its balance step. The ECO of that
commit was stopped, and ``signoff run signoff/stronsay_bft.toml -D variant=base -j 8`` judged the
base layout.

Stage times: synthesis 1 minute, floorplan 1, placement 9.5, clock tree 3, global routing 9,
detailed routing 36 (zero violations, no antenna repair), final report 5.5. The outline is the one
fixed at RTL freeze, now at 48.7% starting utilization::

   outline: 77566 standard cells (8120 flops as scan flops), 1144193 um2
   outline: core 2136.48 x 1425.06 um, aspect 1.499, utilization 0.487
   reset tree: clk_rst_n, 5289 flop resets, 5289 loads, 4 levels below the root

The flow's final report now extracts as sign-off does and times each corner on its own SPEF
(``reports/.../6_final_corners.rpt``), and sign-off agreed with it::

   final: slow corner, max delay   clk 0.54   asynchronous 5.34
   final: fast corner, min delay   clk 0.05   apb_clk 0.06
   sign-off: setup_slack_ns=0.5398 hold_slack_ns=0.049206

.. list-table::
   :header-rows: 1

   * - Item
     - Run 06 (eco)
     - Run 10 (base)
   * - setup, slow
     - -0.787 ns, 108 endpoints
     - +0.540 ns (flow: +0.54)
   * - recovery, slow
     - -0.790 ns, 267 endpoints
     - met, +5.34 ns (flow)
   * - hold, every mode and corner
     - met
     - met, +0.049 ns (flow: +0.05)
   * - slew
     - 18 pins
     - 1 pin, ``u_dbuf_0/u_sram.u_macro/A_DIN[29]`` 0.695 ns against 0.595
   * - capacitance
     - 2 pins
     - met
   * - fanout
     - met
     - 2 gated-clock buffers of ``u_dbuf_1`` with 16 sinks
   * - DRC, LVS, routing, antenna, clocks, sdc
     - pass
     - pass

Three faults of the flow showed. The clock-tree script gave each new buffer and its output net
one name, so the final netlist did not read (``Cannot add cell `\apb_clk_flops_1' because a signal
with the same name was already created``), which stopped equivalence, crossings, structure, power
and IR, and left 116 clock nets without parasitics. The nets now take a suffix. The tree builder
again left two buffers of the ``u_dbuf_1`` input-clock gate with 16 sinks, and the post-tree step
now splits any clock buffer above the fanout limit (``flow/clock_split.tcl``). The SRAM data input
missed its slew limit by 17%, and ``repair_design`` now keeps 20% slew and 10% capacitance margin
in placement and after global routing. The bench failures of this run come from the bench commit
that landed after e6c4bde, not from the layout.
