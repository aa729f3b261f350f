Clocks and resets
=================

``clocks`` makes every clock and domain reset of the image. Two PLLs (EHXPLLL)
run from the board references. The left PLL takes ``link_clk_p`` and makes the
245.76 MHz link edge clock, which reaches the IDDRX2F ECLKs through an
ECLKSYNCB and is divided by a CLKDIVF into link_clk. The right PLL takes
``cleaner_clk_p`` and makes dac_eclk (ECLKSYNCB, then CLKDIVF to dpd_clk),
loop_clk, host_clk and marker_clk. ``adc_clk`` is the ``adc_clk_p`` pin
itself. The frequencies are those of Data formats and arithmetic (Clocks and
resets).

PLL settings
------------

Both PLLs use ``CLKI_DIV = 1``, ``CLKFB_DIV = 2`` and feedback from CLKOP
divided by 3, so the phase detector runs at 122.88 MHz and the VCO at
737.28 MHz (period 1.356 ns). Phases are set in VCO cycles (CPHASE) and eighths
of a cycle (FPHASE), and an output's zero phase lies at CPHASE = divider - 1,
the convention of the PLL model in ``tb/prims``. The RTL gives every output
CPHASE 2 plus its offset, so the table lists each phase against CLKOP modulo
the output's period. The divide-by-6 outputs therefore sit 3 VCO cycles later
than their offset alone gives, which is a whole edge clock period and leaves
every release falling edge midway between two edge clock rising edges.

============= ======== ====== ============ ====================================
PLL output    Divider  MHz    Phase (VCO)  Use
============= ======== ====== ============ ====================================
left CLKOP    3        245.76 0            feedback only
left CLKOS    3        245.76 0 + p + t    link edge clock
left CLKOS2   6        122.88 4.5 + p + t  left_release_clk, divider release
right CLKOP   3        245.76 0            dac_eclk and feedback
right CLKOS   8        92.16  3            loop_clk
right CLKOS2  12       61.44  3            host_clk
right CLKOS3  6        122.88 4.5          marker_clk, 90 degrees after dpd_clk
============= ======== ====== ============ ====================================

``p`` is the parameter ``LINK_SAMPLE_PHASE`` in eighths of a VCO cycle (0 to
23, default 0), and ``t`` the trained position (0 to 11 eighths). ``p`` is
the first of the positions that the link receiver trains
through the left PLL's dynamic phase port (Dynamic phase below). The link
budget (Specification, I/O timing budgets) shows that no fixed setting holds
over process, voltage and temperature.

The settings are inside the limits enforced by the Project Trellis PLL
calculator (ecppll), which match the sysCLOCK PLL Timing table of the ECP5 and
ECP5-5G Family Data Sheet as quoted in public summaries:

============== ================ ==============
Quantity       Used             Limit
============== ================ ==============
input          122.88 MHz       8 to 400 MHz
phase detector 122.88 MHz       3.125 to 400 MHz
VCO            737.28 MHz       400 to 800 MHz
outputs        61.44 to 245.76  up to 400 MHz
               MHz
============== ================ ==============

The instances carry ``FREQUENCY_PIN_*`` attributes with these frequencies for
nextpnr.

Dynamic phase
-------------

The left PLL has ``DPHASE_SOURCE`` enabled, and its phase port is driven from
two link_clk registers of the link receiver (link chapter, Sampling phase
training):

============== ====================================================
PLL pin        Drive
============== ====================================================
PHASESEL1      0
PHASESEL0      ``link_phase_select``: 0 CLKOS, 1 CLKOS2
PHASEDIR       0, every step delays
PHASESTEP      ``link_phase_step``, one step at each falling edge
PHASELOADREG   0, not used
============== ====================================================

Each pulse is high for one link_clk cycle (8.14 ns), and the select is set two
cycles before it and held for at least one cycle after, which meets the 5 ns of
setup and pulse width that the port needs. A step moves the selected output by
one eighth of a VCO cycle (169.5 ps, assumed for the dynamic port as for the
static setting) and stretches one of its periods by as much. The receiver steps
CLKOS2 with every step of CLKOS, so the release falling edge stays midway
between two edge clock rising edges at every trained position and the divider
start of the next lock is not moved. link_clk follows the edge clock through
the CLKDIVF, so the IDDRX2F sees no change between its two clocks and neither
ECLKSYNCB nor CLKDIVF is stopped or reset for a step.

Note that the two registers are not a timed crossing. The pins take a level
and a falling edge, whose spacing the receiver sets in whole link_clk cycles.

Divider phase
-------------

A CLKDIVF starts on the first edge clock rising edge after its reset falls, so
it can come up in either of two phases 4.07 ns apart. Each divider is held in
reset until its PLL is locked and is released by ``divider_release``: the lock
passes two flops of a PLL output at half the edge clock rate (left CLKOS2,
right marker_clk) and then a flop on that clock's falling edge. The falling
edge lies midway between two edge clock rising edges of fixed parity, so the
divider starts in the same phase after every lock and marker_clk rises
2.03 ns (1.5 VCO cycles) after dpd_clk. The falling-edge flop that drives the
divider reset sits beside the divider. The domain resets of that side are
held by a second falling-edge flop at the end of a synchronizer chain of its
own, because those reset holds lie far from the device edge.

Note that the reset of the CLKDIVF is not a timed path in nextpnr. The release
is taken by the edge clock edge 2.03 ns after the falling edge as long as the
routed delay of the release, less the edge clock insertion delay, stays within
about 2 ns of zero. The delay is fixed by the placement, so the phase repeats
after every lock of one bitstream, and the dpd side measures the marker phase
at every lock. The report check reads the arrival of each release at its
divider and holds it to 2.03 ns (specification, Clocks and crossings).

Resets
------

Each domain reset is held asynchronously and released through two flops of its
own clock (``domain_reset``):

========= ============ ====================================================
Reset     Clock        Held while
========= ============ ====================================================
link_rst  link_clk     power-on, left PLL unlocked or divider not running,
                       ``reset_request[0]``
loop_rst  loop_clk     power-on, right PLL unlocked, ``reset_request[1]``
dpd_rst   dpd_clk      power-on, right PLL unlocked or divider not running,
                       ``reset_request[2]``
adc_rst   adc_clk      power-on, adc_clk not active, ``reset_request[3]``
host_rst  host_clk     power-on
loop_por  loop_clk     power-on
dpd_por   dpd_clk      power-on
========= ============ ====================================================

There is no reset pin. Power-on is a host_clk register that is set by the
configuration and cleared after ``POWER_ON_CYCLES`` host_clk cycles (default
4,096, 66.7 us) counted from the first lock of the right PLL. It is never set
again, so later losses of lock reset the domains but not the power-on
registers.

The adc_clk monitor (``clock_activity``) divides adc_clk by eight with a
free-running counter and counts the transitions of its top bit in host_clk
over windows of 64 cycles (1.04 us, 32 transitions at 122.88 MHz). adc_clk is
active after two consecutive windows with 24 to 40 transitions and inactive
after one window outside that range, so a stopped ADC clock holds adc_rst
within 2.1 us.

Ports
-----

====================== ===== ===== ==============================================
Port                   Dir   Bits  Meaning
====================== ===== ===== ==============================================
``link_clk_p``         in    1     link reference, 122.88 MHz
``cleaner_clk_p``      in    1     clock cleaner reference, 122.88 MHz
``adc_clk_p``          in    1     ADC clock, 122.88 MHz
``reset_request``      in    4     host_clk levels: bit 0 link, 1 loop, 2 dpd,
                                   3 adc, held for as long as the reset lasts
``link_phase_step``    in    1     left PLL PHASESTEP, link_clk register
``link_phase_select``  in    1     left PLL PHASESEL0, link_clk register
``link_eclk``          out   1     link edge clock, 245.76 MHz
``dac_eclk``           out   1     DAC edge clock, 245.76 MHz
``link_clk`` ...       out   1     the domain clocks of the table above and
                                   marker_clk
``*_rst``              out   1     the domain resets of the table above
``power_on``           out   1     power-on, host_clk register
``loop_por``           out   1     power-on in loop_clk
``dpd_por``            out   1     power-on in dpd_clk
``clock_status``       out   3     host_clk: bit 0 left PLL locked, bit 1 right
                                   PLL locked, bit 2 adc_clk active
``domain_in_reset``    out   4     host_clk: link, loop, dpd, adc reset, after
                                   two flops
====================== ===== ===== ==============================================

A domain reset asserts at once when its hold condition appears and releases
on the second rising edge of its clock after the condition ends. The host
sees the release two host_clk cycles later in ``domain_in_reset``.

Resources
---------

``clocks`` synthesizes to 25 LUT4, 13 CCU2C and 72 flip-flops besides the two
PLLs, two ECLKSYNCBs, two CLKDIVFs and six DCCAs (the release clock of the left
divider and the five domain resets).

Verification
------------

``clocks_tb`` in ``tb/unit/link`` runs the module with the PLL, CLKDIVF and
ECLKSYNCB simulation models. The PLL model moves an output by one eighth of a
VCO cycle at each falling edge of PHASESTEP, in the direction of PHASEDIR, and
reports a pulse shorter than 5 ns or a select changed less than 5 ns before
it. Its own testbench steps CLKOS of the left PLL's settings twelve times,
checks each new phase, that each step stretches one period and that no short
pulse appears, steps CLKOS2 back into its place and steps back with PHASEDIR
high. It checks the frequencies, the resets during and
after power-on, that each ``reset_request`` bit resets its own domain only and
shows in ``domain_in_reset``, six relocks of both PLLs at different reference
phases with dpd_clk and link_clk in the same phase after each and marker_clk
2.03 ns after dpd_clk, a link clock loss that resets the link domain alone,
and an adc_clk stop that resets the adc domain alone. A copy of the module
whose right divider is released from adc_clk fails the phase checks.
