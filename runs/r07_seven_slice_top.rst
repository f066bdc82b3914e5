r07 and r08: the seven-slice top
================================

With seven slices the slice goes back to a near-square outline (137.9 x 143.4 um) for two rows of four and three. The
unit is 626.1 x 308.3 um, 2.03:1. The first placement (r07) missed by 123 ps:

::

    u_setup.u_recip.division[6].exponent[3] -> u_setup.u_recip.reciprocal[11]   -123.4
    u_ingress.out_data[124] -> u_setup.direction_z[11]                            -95.6
    u_fill_broadcast.broadcast_data[95] -> slices[3].u_slice                      -85.5
    slices[3].u_slice -> scan_out[17]                                             -78.7

Two causes were found.

- The placement session's timing repair fell back to average wire values after its first repair, while the report
  used the extraction rules. The same cells carried 19 to 20 fF of wire during repair and 26 to 28 fF in the report.
  The placement script now reads the extraction rules again before every estimate. On the unchanged layout this alone
  read +15.0 ps.
- The reciprocal spread into the empty eighth place: 569 of its 676 registers and about 6,000 unnamed gates landed at
  the far east, and the fill broadcast sat 525 um from slice 3's pins.

The setup pipeline and ingress are now guided, with the logic in the fan-in of their registers, into the west strip
south of the channel head. The fill register sits under the fill pins, the broadcast registers in the middle of the
central channel, and the north row's result buffers in the eighth place.

=====  ===========================================================  ========  =========  ======  =====
Run    Change                                                       WNS ps    TNS ps     Fails   SLVT
=====  ===========================================================  ========  =========  ======  =====
r07    starting point                                               -123.4    -1,081.8   51      27.2%
..     extraction rules read again, layout unchanged                +15.0     0          0       18.2%
..     setup guide on registers only, broadcast in the middle       -590.1    -157,381   734     38.6%
..     the guide also takes the registers' fan-in logic             -64.0     -1,921.7   65      14.4%
r08    fill register under the fill pins                            +36.2     0          0       14.6%
=====  ===========================================================  ========  =========  ======  =====

A repeat of r08 gave the same figures. The worst path is now inside the reciprocal (+36.2 ps), then ``disp_data`` and
``scan_in`` into slice 3 (+39.3 and +40.2 ps). Mode ``shift`` has +5,495 ps. The floorplan check passes, and the early
sign-off run on the synthesized top ends PARTIAL with no failure.
