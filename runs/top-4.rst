top-4 and top-5: shift-mode hold, port buffers and the banks' scan inputs
==========================================================================

``top-4`` ran at commit 8c52160 against run ``bank-4`` of the same commit,
``top-5`` at commit 64fa9b3 against ``bank-5``; both were checked with
``signoff run signoff/limoges_sched.toml --only logic,timing,layout -j 4``.
The bank runs passed every physical and logic check that they reached, and
``bank-4`` also passed bench and coverage with the bank's own bench before it
was stopped for the next layout.

``top-4`` cleared the crossings, the unread inputs and the scan-enable slew of
``top-3``, and met shift-mode hold on the chains, but failed three checks:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: enq_valid
   FAIL  slack        fail hold/shift/SS: -0.074434 ns, u_apb.u_front.write_data[8]$_DFFE_PP_/QN to u_flow_state.write_data[53]$_DFFE_PP_/D; 18 of 4244 endpoints miss
   FAIL  equiv, rtl   run [[inserted]] ports: u_bank*/scan_si* matches no port of the final netlist

Setup repair had taken ``enq_valid``'s port buffer out of its late path; port
buffers are now held through every repair. The shift-mode misses are
functional paths from bus-clock to main-clock registers, which the scan clock
times as one clock: the hold cells that the shift stage put there were taken
out again by the functional repairs after routing, which cannot see those
paths. The banks' scan inputs cannot be listed as inserted, so the top's
chains now follow the RTL's links through the four banks and the top's own
flops come after bank 3, which leaves every bank pin as the RTL connects it.

``top-5``, with shift-mode hold mended once more after routing, failed one
check by less than a picosecond:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.000868 ns (at least 0), deq_ready to u_dequeue.reserved[1]$_SDFF_PP0_/D; 1 of 4244 endpoints miss

The late shift-mode repair had added hold delay on the ``deq_ready`` input,
whose functional setup it cannot see. The functional repair now comes last and
may resize but not remove hold cells, and the top keeps 10 ps of setup in
hand, as the bank does.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-3``
     - ``top-4``
     - ``top-5``
   * - functional setup at SS
     - +101.0 ps
     - +33.8 ps
     - -0.9 ps
   * - functional hold at FF
     - +16.6 ps
     - +18.9 ps
     - met
   * - shift hold at SS
     - -181.2 ps
     - -74.4 ps
     - met
   * - failed checks
     - 6
     - 3
     - 1
