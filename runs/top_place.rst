.. ============================================================================
.. top_place.rst    Top placement runs
.. ============================================================================

###########################
Run T1  Top to placement
###########################

The top was placed with the placed partition's abstract and slow timing view
(``make pnr-part-views pnr-top``), at the slow corner with 5% derates, 0.2 ns
uncertainty, ideal clocks and placement parasitics.

Scan feed-throughs
==================

The first run missed only on scan paths. The layout SDC timed ``scan_en``,
``scan_in`` and ``scan_out`` against ``core_clk`` with a 1 ns input delay::

    scan_en -> u_part3/scan_en          -1.29 ns
    scan_in[16] -> u_part3/scan_in[0]   -1.26 ns  (11 buffers)
    u_part3/scan_out[0] -> scan_out[16] -1.18 ns

The west scan ports are about 4 mm from ``u_part3``, and these paths only
carry data in shift mode at 40 ns. The layout SDC now bounds ``scan_en`` by a
20 ns maximum delay and times the chain ports at 10 ns against ``tck``, as the
shift mode's sign-off SDC does. Every endpoint then meets.

Result
======

================ ============ ========= ======== ======== ===========
Stage            WNS (ns)     TNS (ns)  Failing  Cells    Utilization
================ ============ ========= ======== ======== ===========
global place     -0.862       -63.9     297                 
detailed place   +0.948       0         0        29,802   54.5%
================ ============ ========= ======== ======== ===========

The global-placement figure is before any repair. The die is 4,242.24 x
1,799.28 um (2.36:1); the north strip is sized from the top's synthesized
area at 52%, which is about twice the plan's, so the die is taller than the
plan's 5:2 estimate. The keep-out takes 10.7% of the die, a tenth rounded to
whole strap pitches. The worst path is the FIFO read data into its capture
registers (+0.95 ns). Hold, the clock tree and routing were not run here.
