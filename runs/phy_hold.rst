Salalah-LRM: hold buffers on the PHY inputs
============================================

The top's hold repair left 4,752 buffers in layout 13, 2,601 of them ahead of
partition pins, against about 1,250 planned. This record gives the cause from
the flat timing of layout 13 (the top with its four partition copies, both
final netlists and their extracted wires, ``sdc/salalah_lrm_flat.sdc``), and
judges the remedy of taking the PHY words on the falling edge of the link tree.

Cause
-----

The PHY words are source-synchronous with their link clock at the top's pins
and may change at its rising edge (input delay 0 to 40% of the period). The
capturing flop, ``in_word`` of the lane's aligner, sits at the end of the
partition's link tree, so at FF its clock edge comes 116 ps after the edge at
the top's pin, and every bit must be delayed by that much plus the hold time
and uncertainty. One bit of quad 0 in full mode at FF, with the route's own
buffers marked:

.. code-block:: none

   Startpoint: phy0_rx_data[37] (input port clocked by lnk_full_clk_0)
   Endpoint: u_quad0/g_lane[1].u_align.in_word[5]$_DFF_P_
     20.9   28.4 v input5014/Y (BUFx2_ASAP7_75t_R)              port buffer
     22.1   50.5 v hold11256/Y (BUFx4_ASAP7_75t_R)              top hold
     18.1   68.5 v hold11257/Y (BUFx4_ASAP7_75t_R)              top hold
     24.5   93.1 v hold11258/Y (BUFx2_ASAP7_75t_R)              top hold
     25.2  118.3 v u_quad0/port_phy_rx_data_37_586/Y            partition port buffer
     46.1  164.4 v u_quad0/hold2284..2287 (4 x BUFx2)            partition hold
            164.4   data arrival time
     ...   116.1 ^ u_quad0/g_lane[1].u_align.in_word[5]$_DFF_P_/CLK
     10.0  126.1   clock uncertainty
      6.5  132.6   library hold time
             31.8   slack (MET)

Without its hold buffers the bit arrives at about 55 ps, 78 ps short of the
132.6 ps required. The 528 PHY bits of the four partitions each carry about
five buffers between the two levels, which is most of the top's 2,601 ahead of
partition pins and a quarter of the partition's own. In full mode at SS the
same flop is clocked 222.9 ps after the pin, and the bit with its buffers
arrives at 794.1 ps against 1,123.7 ps required, 329.6 ps of setup slack.

Falling edge capture
--------------------

A falling edge about 200 ps down the tree samples inside the window at both
rates. From the figures above, with the hold buffers taken out and the
duty-cycle error of the clock switch simulation (at most 4.7 ps at the
functional mux outputs) taken off the half period:

==========  ======  ====================  ===========================  ============
rate        corner  falling edge at flop  data at flop                 margin
==========  ======  ====================  ===========================  ============
full        SS      500 + 223 - 5 ps      last change by 400 + 130 ps  setup 170 ps
full        FF      500 + 116 + 5 ps      next change from 1000 + 55   hold 420 ps
reduced     SS      800 + 228 - 5 ps      last change by 640 + 130 ps  setup 235 ps
reduced     FF      800 + 120 + 5 ps      next change from 1600 + 55   hold 715 ps
==========  ======  ====================  ===========================  ============

The window holds with at least 140 ps once the 30 ps setup uncertainty is
taken too. The change is nevertheless not taken, for these reasons:

* The lane's link pipeline is 4 link cycles from the PHY pin to the FIFO write
  (Salalah-LRM specification, Latency), and the aligner compares each word
  with the one before it in the next rising edge. A falling-edge ``in_word``
  feeds that compare half a cycle later, so keeping the 4 cycles needs a
  further 33-bit register per lane, 132 scan flops in each partition. At the
  floorplan's scan-twin sizing that is 48.1 um2 of cells, against 42.2 um2
  left before the partition's core grows by one row pair: the die would go
  from 89.64 x 44.82 um (4,018 um2) to 90.72 x 45.36 um (4,115 um2), past the
  outline goal of 4,100 um2.
* Without the further register the pipeline is a cycle shorter. The words
  then sit a cycle longer in the FIFO, and the FIFO window, the deskew rule of
  Salalah-LRM integration notes and the reference model's window all move,
  which would change what the chip was told about lane skew and wander.
* The falling-edge flops would share the link chain with rising-edge ones and
  must stand at its head, which the stitching by location does not do today.

The hold buffers are kept. Their count at each level is given with this
cause in Salalah-LRM specification, Clock trees, Hold buffers.
