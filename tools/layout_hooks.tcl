# laypnr's settings for the layout scripts, read at the end of flow/common/settings.tcl (LAYOUT_HOOKS).
#
# Hold repair. By default laypnr's repair_timing -hold keeps slack in hand at the ends that it mends: on
# release 1.3's grebe_lzw, on global routes, the 138 ends under the 15 ps margin came out at a median of
# 47.6 ps, and one clamp path at 14.3 ps took five buffers to 81.8 ps, where sign-off left it at 94.9 ps.
# -hold_missed_only aims the mended ends at the margin, which the layout scripts derive from the measured
# error of each stage's estimate: on the same database the same repair put in 81 buffers against 951, and the
# ends came out at 20.0 to 29.1 ps.
set hold_repair_options {-hold_missed_only}
