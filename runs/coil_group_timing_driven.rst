Timing-driven placement of the coil group (place-2)
===================================================

With the placer driven by wire length alone (``GPL_TIMING_DRIVEN = 0``, place-2), the coil
group missed setup by 1.90 ns at the slow corner on 119 endpoints. The worst paths run
from the slot sequencer's ``demod_select`` across the die into the phase detector, and lose about 2.5 ns in four weak stages driving long wires::

   0.61    0.61 ^ u_sequencer.demod_select$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
   0.80    1.41 v _24082_/Y (sg13g2_inv_1)
   0.39    1.80 v rebuffer1013/X (sg13g2_buf_1)
   0.96    2.76 ^ _22303_/Y (sg13g2_a22oi_1)
   ...
  -1.90   slack (VIOLATED)   u_detector.cross_im_high[25]$_DFF_PN0_/D

The select fans out to both engines, the detector and the update, which the wire-length
placer spreads over the south half. With timing-driven placement (place-1) the placer weighs
these nets by their slack and sizes the drivers on a virtual repair, and every
register-to-register path meets.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2 (wire length)
     - place-1 (timing driven)
   * - Setup WNS, slow
     - -1.896
     - -0.020 (reset recovery), 0.52 register to register
   * - Setup TNS, slow
     - -84.800
     - -0.155
   * - Failing endpoints
     - 119
     - 8 (reset recovery)
   * - Cell area
     - 392,070
     - 389,367

Timing-driven placement is therefore the flow's setting for the coil group. The scan stitch
runs after it, and both chains were traced intact from ``scan_in`` to ``scan_out``. Not
checked: setup after the clock tree and routing, and hold, which is repaired after the tree.
