Taps without end caps
=====================

With end caps at both ends of every row piece, the SRAM columns cut the lane's rows into 1,690 pieces and
the tap step put 3,380 end caps and 556 taps into the lane, and the top's two strips beside the lane column
would have taken 15,016 end caps. The kit asks only that every cell lie within 30 um of a tap along each of
its wells. Taps 50 um apart in each row, shifted by 25 um from row to row, meet that for every well without
end caps: the signoff early run on the lane judges all 33,752 cells as placed within reach of a tap.

===========================  =================  ==================
Lane (228.7 x 116.6 um)      with end caps      without end caps
===========================  =================  ==================
Tap and end cap cells        4,243              1,749
Instances                    38,517             35,513
Utilization                  53.2%              52.7%
Setup WNS at placement       +50.3 ps           +103.5 ps
===========================  =================  ==================

The WNS change comes with a new synthesis (derate in the estimate), not from the taps. Signoff lines::

  PASS  placement    2 of 2 items passed, 12 s
          note: only taps were judged, by the rows and by the 33752 of 33752 cells that lie on one
