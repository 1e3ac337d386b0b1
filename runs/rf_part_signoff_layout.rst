============================================================
Run rf_part_signoff_layout: sign-off of the routed partition
============================================================

``signoff run signoff/rf_part.toml -j 8 --only timing,layout,decks --out build/signoff/rf_part_layout`` judged
the routed partition of run rf_part_route (flow of commit 273da42, RTL of 81af2af): every mode at SS, TT and FF
with extracted parasitics, placement, macros, grid, routing, power, IR drop, DRC and LVS. The verdict is FAIL
on two checks; the other fifteen pass or are not applicable.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Result
   * - placement, macros, grid, routing, power, drc, lvs
     - pass (0 router violations, 0 DRC markers beyond the stock ones, LVS clean)
   * - corners, parasitics, slack, clocks, sdc, constrained, exceptions
     - pass
   * - antenna
     - not applicable (ASAP7 has no antenna rules)
   * - electrical
     - fail: 19 pins over the slew limit at SS in every mode, worst 0.3345 ns against 0.32 ns
   * - ir
     - fail: 1.57% on VDD and 1.59% on VSS against 0.4%, at the SRAMs

The tool's lines for the two misses:

.. code-block:: text

    drop/VDD  1.5711 % (at most 0.4), 11 mV at u_gpr_b.u_ram (103.226, 25.92)
    drop/VSS  1.5896 % (at most 0.4), 11.1 mV at u_wtf.u_ram (88.866, 69.888)
    slew/func/SS  19 pins over; worst _28721_/A 0.3345 ns (at most 0.32), place1929/A 0.3345 ns (at most 0.32)

The figures of the run, per mode and corner (ns):

.. code-block:: text

    setup_slack_func_SS   0.0346   hold_slack_func_SS   0.0212
    setup_slack_mbist_SS  0.0253   hold_slack_func_FF   0.0027
    setup_slack_shift_SS  0.6680   power_mw            38.82 (macros 31.28)
    utilisation_pct      50.02     wire_length_um  212,896

Diagnosis. The worst drop sits on the SRAMs, whose supply pins are on M4 and reach the M5 and M6 straps only
through the macro grid; 11 mV of drop there means the macro grid's connection, not the M1 and M2 rails,
limits the partition's share of 0.4%. The slew misses are 19 pins of two nets driven from placement buffers,
which the flow's repair left 15 ps over the limit. Sign-off's slack at SS (+34.6 ps setup) was lower than the
flow's own report (+334.9 ps), and its FF hold was +2.7 ps where the flow's report read -18.3 ps. The flow's
report extracted the parasitics but never read them back, so it timed the routed wires with no load; it now
writes and reads a SPEF, and the regenerated reports agree with sign-off.

Next run: denser M5 and M6 straps over the SRAMs with a macro grid on their M4 pins. For the slew misses, the
global-route stage now repairs with a 20% slew and capacitance margin (the net read 314 ps there and 335 ps
once extracted); that setting has not been run through routing yet. Not run here: the function, logic and project
groups (run in CI on the RTL), and the top, which is not routed.
