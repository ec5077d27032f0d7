Runs
====

Each row is a run that decided something; its record has the cause, the fix and the report lines.
DRC counts the router's violations at the end of detailed routing, and overflow the tracks over the global
router's capacity, with the tracks over its 25% capacity cut in brackets.

===========================  =====  =========  ========  ========  =======  ========  =====  =========  ===========  ===============  =====
Run                          Level  Stage      WNS (ps)  TNS (ns)  Hold FF  Overflow  DRC    Cell area  Utilization  Cells/instances  SLVT
===========================  =====  =========  ========  ========  =======  ========  =====  =========  ===========  ===============  =====
01 lane at 210 x 105 um      lane   placement  +49.2     0         -10.4    0                5,227 um2  63.8%        34,105/35,649    1.7%
01 lane at 228.7 x 116.6 um  lane   placement  +103.5    0         -11.9    0                5,204 um2  52.7%        33,752/35,513    1.2%
02 lane with end caps        lane   placement  +50.3     0         -12.0    0                5,255 um2  53.2%        34,262/38,517    1.2%
03 top, 8 lanes              top    placement  -685.8    -156.0    +1.6     0                3,405 um2  60.1%        21,309/30,168    4.0%
03 top, 6 lanes              top    placement  -451.6    -44.2     +5.0     0                2,655 um2  59.3%        16,779/23,713    3.0%
04 top, scan outputs timed   top    placement  -720.1    -124.7    +1.7     0                2,647 um2  59.3%        16,781/23,715    3.1%
05 top, clamp bands, chains  top    placement  -467.1    -97.9     +1.5     0                2,657 um2  59.3%        16,788/23,722    3.4%
06 lane, SRAMs on tree nets  lane   route      +89.7     0         +11.1    0 (3)     0      5,567 um2  54.1%        36,762/38,523    0.5%
06 lane, own SRAM buffers    lane   route      +58.9     0         +14.0    0 (4)     0      5,526 um2  53.9%        36,531/38,292    1.0%
08 top, reset tree, fence    top    placement  +60.7     0         +1.3     0                2,841 um2  59.3%        18,223/25,157    1.9%
09 lane, M5 at 2.7 um        lane   route      +67.1     0         +13.9    0 (27)    0      5,545 um2  54.0%        36,694/38,455    0.5%
10 top on routed lane views  top    route      +75.0     0         +15.0    0 (0)     0      3,094 um2  59.4%        20,875/27,809    2.6%
11 top, whole sign-off       top    sign-off   +95.0     0         +14.8    0 (0)     0      3,094 um2  59.4%        20,875/27,809    2.6%
12 top, clamps at lane pins  top    sign-off   +88.7     0         +13.1    0 (0)     0      3,071 um2  59.4%        20,541/27,475    4.6%
13 top, repeater rows        top    sign-off   +129.0    0         +13.4              0      3,212 um2  59.5%        22,702/29,877    6.4%
14 release, third credit     top    sign-off   +83.6     0         +14.4    0 (0)     0      3,545 um2  59.6%        24,598/31,773    6.5%
14 release                   lane   sign-off   +72.5     0         +13.3              0      5,545 um2  54.0%        36,694/38,455    0.5%
15 lane with spare cells     lane   sign-off   +72.8     0         +13.3              0      5,606 um2  54.2%        37,266/-         0.5%
15 top with spare cells      top    sign-off   +43.9     0         +13.4              0      3,544 um2  59.6%        24,467/-         5.9%
16 release 1.1               lane   sign-off   +72.8     0         +13.3              0      5,606 um2  54.2%        37,266/-         0.5%
16 release 1.1               top    sign-off   +43.9     0         +13.4              0      3,544 um2  59.6%        24,467/-         5.9%
16 trial_version_03          top    sign-off   +44.5     0         +13.4
16 trial_write_seen          top    sign-off   +43.9     0         +13.4
17 release 1.2               lane   sign-off   +72.8     0         +13.3              0      5,606 um2  54.2%        37,266/-         0.5%
17 release 1.2               top    sign-off   +114.5    0         +13.2              0      3,585 um2  59.6%        25,003/-         6.1%
17 trial_version_04          top    sign-off   +114.5    0         +13.2
17 trial_write_seen          top    sign-off   +114.5    0         +13.2
18 release 1.3               lane   sign-off   +72.8     0         +13.3              0      5,606 um2  54.2%        37,266/-         0.5%
18 release 1.3               top    sign-off   +114.5    0         +13.2              0      3,585 um2  59.6%        25,003/-         6.1%
18 release 1.3, grebe_lzw8   top    sign-off   +80.3     0         +6.5               0      4,664 um2  60.4%        32,586/-         8.3%
19 release 1.4               lane   sign-off   +96.0     0         +14.1              0      5,503 um2  53.8%        35,995/-         0.3%
19 release 1.4               top    sign-off   +146.8    0         +10.4              0      3,542 um2  59.6%        24,181/-         1.1%
19 release 1.4, grebe_lzw8   top    sign-off   +114.8    0         +12.2              0      4,590 um2  60.4%        31,368/-         1.6%
20 release 1.5               lane   sign-off   +96.0     0         +14.1              0      5,503 um2  53.8%        35,995/-         0.3%
20 release 1.5               top    sign-off   +132.6    0         +7.6               0      3,505 um2  59.6%        23,969/-         0.7%
20 release 1.5, grebe_lzw8   top    sign-off   +114.1    0         +15.2              0      4,578 um2  60.4%        31,413/-         1.7%
===========================  =====  =========  ========  ========  =======  ========  =====  =========  ===========  ===============  =====

At placement, hold is estimated at FF with ideal clocks and no hold repair. Routed rows are timed on
extracted wires with the clock tree propagated and hold repaired, and their utilization leaves out the
fillers. The top rests on the placed lane's abstract up to record 08 and on the routed lane's views from
record 10, and every figure on the typical-only SRAM view with its 10% derate, so all are estimates.
Utilization at the top counts the lanes as macros and has no target. Row 13 was timed by sign-off on a
trial layout whose global route log was not kept, and the lane of row 14 is the layout of record 09. Rows 15 count cells only; both are sign-off runs with --record at 0713d12. Rows 16 are the release runs on a clean clone (record 16), and rows 17 those of
release 1.2 (record 17), whose lane is release 1.1's layout; the trial rows come from sign-off's slack
check alone on each trial's layout. Rows 18 come from the whole sign-off runs with --record on a clean
clone of 7a7348c, the first run of release 1.3 (record 18): its lane is release 1.1's layout and its
``grebe_lzw`` release 1.2's, both held to their digests. Rows 19 come from the whole sign-off runs with --record on a clean
clone of a0763c7, the first run of release 1.4 (record 19), whose layouts recover the hold buffers. Rows 20 come from the
sign-off runs with --record on a clean clone of 000259d, release 1.5's first run (record 20), whose lane is
release 1.4's layout.
