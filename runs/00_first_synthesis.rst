First synthesis and the lane count
==================================

Both levels were synthesized at full size at the SS corner for 1.111 ns, with the 5% derate in the
synthesis estimate, registers kept by name and polarity, and the SRAM as its kit macro. The lane came out
well above the plan's estimate. Most of the difference is the 4,096 valid-bit flip-flops of the two tables
and their read multiplexers, which the estimate did not count in full.

=====================  ===================  ===================  ===================
Level                  plan estimate        first synthesis      placed instances
=====================  ===================  ===================  ===================
lzw_lane               22,000 + 12 SRAMs    31,553 cells         35,513
grebe_lzw, 8 lanes     15,000               16,957 cells         30,168
grebe_lzw, 6 lanes     15,000               13,574 cells         23,713
=====================  ===================  ===================  ===================

The placed instance counts include taps, repair buffers and the lane macros. Eight lanes would place about
314,000 instances, seven about 273,000 and six about 237,000, so NUM_LANES is 6, the count nearest the
planned 191,000 and the lowest the architects accept. Throughput follows the lane count: six lanes take six
bytes a cycle at s_axis. The lane's size is not padded or cut, and the synthesized count stays within the
specification's ceiling of 1.5 times the 44,000 cells of the lane's limits.
