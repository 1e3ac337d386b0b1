=======================================
Run rf_part_place: partition placement
=======================================

The first full-size partition was synthesized, floorplanned, given its grid and placed at commit 2ab0807
(``make place``, 8 threads). This run decided ``FILL_ENTRIES`` and the partition outline.

Result
======

Synthesis mapped the RTL with ``FILL_ENTRIES`` at 24 to 24,380 cells including the five macros (report
``1_synth_stat.txt``), which is within 2% of the 24,000-cell plan, so the parameter stays at 24.

.. code-block:: text

       24380  4.6E+03 cells
        4198 1.22E+03   DFFHQNx1_ASAP7_75t_L
          24    6.299   ICGx1_ASAP7_75t_R
    Chip area for module '\rf_part': 4602.773020

The scan-swapped cell area (3,532.7 um2) is 22% above the specification's first estimate, so the floorplan
stage recomputed the outline at 52% utilization: core 106.596 x 98.820 um, die 108.756 x 100.980 um, in place
of 101.52 x 93.96 um.

Placed timing at SS with 5% derates, 10% on the SRAMs, the uncertainties, scan flip-flops and clock gates,
with estimated parasitics and ideal clocks (``4_place_timing_func.txt``):

.. code-block:: text

    clock        WNS (ps)     TNS (ps)  endpoints    failing
    core_clk        175.2          0.0       6137          0
    bus_clk         714.9          0.0       3168          0

        slack  depth  clock      startpoint                          endpoint
        175.2      8  core_clk   u_read_b.read_reg[0]_reg/CLK        u_fill.hit_b_data[4]_reg/D

The worst path is the fill-buffer search of port B, eight cells deep. No RTL change was needed for timing.
Shift mode gives +696.8 ps (core) and +754.2 ps (bus), and mbist equals func. Utilization after placement is
46.5% (cells, taps and macros over the core), LVT 94.1%, RVT 5.9%, SLVT 0%.

The same flow on the RTL of commit 81af2af, whose crossing-FIFO fix changed the netlist, was run in a clean
clone at commit 8355ad2 (the CI command): 24,050 cells, outline 108.486 x 100.980 um, utilization 46.6% after
placement, core_clk +195.4 ps and bus_clk +702.7 ps in func at SS. The worst path then ran from the BIST
controller's expected value to its error flag, ten cells deep. The picture is of that run.

.. image:: img/rf_part_place.png
   :width: 400

Checks
======

The floorplan check passed on this database (utilization band 45% to 58%, ``u_wtf`` 6.000 um clear of
``u_rtf_b``, orientations, pin sides, signal layers up to M5, two chains in their clock domains), and its two
bad cases failed as they must. The scan flush passed on both chains (2,686 and 1,512 flip-flops).

Not checked here: clock trees, hold, routing and SRAM hold buffers, which come after placement. The SDC's
shift mode leaves the 24 gated fill-buffer clocks untimed in OpenSTA, because ``scan_en`` held at 1 on the
clock gate's test pin passes no edge there.
