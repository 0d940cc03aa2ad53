top-3: the top from RTL to GDS against the routed bank, and its first sign-off run
==================================================================================

Run at commit 98e103d with ``make layout-limoges_sched FLOW_THREADS=4``
against the views of run ``bank-3``, then ``signoff run
signoff/limoges_sched.toml --only logic,timing,layout -j 4``. DRC and LVS of
the merged GDS, and the function group, were left out of this run.

The flow's own figures were clean: setup +95.0 ps and hold +17.1 ps at the
routed stage, 12,945 cells, 2 tracks of global-routing overflow and no
detailed-routing violation. The sign-off command failed six checks:

.. code-block:: text

   FAIL  structure    fail unread_input: 19 unread inputs not listed under [[allow]]: apb_paddr[0], apb_paddr[1], apb_penable, apb_pwdata[16] ...
   FAIL  equiv        fail macros: 4 of 796 macro inputs differ from the synthesised netlist: u_bank0/scan_si[0] ...
   FAIL  crossings    fail unlisted/func: 817 crossings with no [[crossing]] entry
                      fail reset/rst_n: apb_rst_n to u_apb.u_front.busy: stage 1 of 2 must feed one flip-flop of its own clock and nothing else
   FAIL  rtl          fail macros: 4 of 796 macro inputs differ from the RTL: u_bank0/scan_si[0] ...
   FAIL  electrical   fail slew/func/SS: 32 pins over; worst u_dequeue.bank_merge[2]$_SDFF_PP0_/SE 0.3299 ns (at most 0.32)
   FAIL  slack        fail min_period/func/SS: -0.000315 ns (at least 0), u_bank0/clk
                      fail hold/shift/SS: -0.18117 ns, u_apb.u_front.address[9]$_DFFE_PP_/QN to u_apb.u_back.read_data[12]$_DFFE_PP_/SI; 80 of 4244 endpoints miss

Causes and fixes, each in the commit after this run:

* The unread APB inputs are the byte-address bits, ``apb_penable`` and the
  write-data bits above 15, which no register uses. They are listed with
  their reasons, and the interface says so.
* The banks' scan inputs are rewired by stitching, so they are listed with
  the scan ports as inserted.
* The handshake's crossings had no entries. The request, acknowledge and
  initialization levels are listed as synchronizers, the held address, data
  and read data as qualified by them. The reset failure came from the
  synchronizers' test bypass, which synthesis built from gates, so that the
  raw reset reached every synchronously reset register. The bypass is gone;
  in test mode the synchronizers run on the scan clock.
* The scan-enable pins over the slew limit lie on a net that the functional
  constraints hold at 0, which the repair after placement skipped. Every
  repair now lifts that hold while it runs.
* The bank's view gave a minimum period 0.3 ps over the clock's, from the
  flow's own extraction of the bank. The bank now keeps 10 ps of setup.
* In shift mode the scan clock reaches the registers through the bus and
  main clock trees, whose latencies at SS span 173 to 310 ps and 114 to
  569 ps, and chains passed between them at random. Chains are now grouped
  by clock, so each changes trees at most once, and a stage with the shift
  constraints repairs hold after the tree.

Passed: size, placement, grid, power, parasitics, corners, routing, macros,
clocks, constrained, exceptions, sdc and ir.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - functional setup slack, SS / TT / FF
     - +101.0 / +239.8 / +298.8 ps
   * - functional hold slack, SS / TT / FF
     - +45.8 / +30.7 / +16.6 ps
   * - shift hold slack at SS
     - -181.2 ps (fixed in the next run)
   * - cells
     - 7,888 synthesized, 12,945 placed
   * - power at TT, of which banks and memories
     - 150.5 mW, 146.9 mW
   * - static IR drop of the top
     - 1.38% (9.6 mV; the top's share is 2%)

The top is timed with the banks' Liberty views, so its slack leaves out paths
inside the banks, and every path through a flow-state memory rests on that
memory's typical-only view: these figures are estimates.
