Top scan outputs timed in every mode
====================================

The first top constraints cut the scan outputs with a false path in func and lanes_off, because shift data
matter only in scan mode. A false path inside clk needs a proof or a testbench assertion, so the outputs
are now timed in every mode, with a tenth of the period for the tester side (outside shift the tester
ignores them), like the scan inputs. The lane chains end at the lanes' east pins, pass the east clamps and
cross the column to the north edge, up to 700 um from the southern lane.

==============================  =========================  ==========================
Six lanes, placement, SS        false path to scan_out     scan_out at 10% outside
==============================  =========================  ==========================
Worst scan_out slack            not timed                  -1.9 ps (scan_out[22], lane 5)
Design WNS / TNS                -451.6 ps / -44.2 ns       -720.1 ps / -124.7 ns
Cells / instances               16,779 / 23,713            16,781 / 23,715
==============================  =========================  ==========================

The scan outputs cost two buffers and close within 2 ps before any timing repair. The design figures move
with the placement, whose worst paths are still the reset and skid buffer paths of record 03; they are
not caused by the scan outputs. With the pin budgets of the project's configuration, the signoff early
run on this placement passes its lock, placement, exceptions, constrained and sdc checks.
