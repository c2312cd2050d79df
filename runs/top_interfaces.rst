Interface timing of the routed top (route-13)
=============================================

The interfaces of route-13 were timed flat, with the coil group of outline-1 under each of
the four instances and sign-off's own extraction of both levels, in ``func`` mode at the slow
corner (``slow_1p08V_125C``) and the fast corner (``fast_1p32V_m40C``)::

   make top-interfaces CHECK_THREADS=2 FLAT_PARASITICS=signoff

The top's final DEF and database were written again after sign-off's extraction, with the
same content from ``DIEAREA`` on. The flat scripts' automatic choice would then have read the
flow's extraction instead, so sign-off's was named. Every slack is positive. For the coil
groups the table gives the worst of the four groups, with the group in parentheses.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - Samples in
     - 0.804
     - 0.465
     - 2.742
     - 0.143
   * - ``s_axis_tready``
     - 1.428
     - 2.076
     - 3.149
     - 0.669
   * - Residual out
     - 1.051
     - 0.728
     - 2.529
     - 0.222
   * - ``m_axis_tready``
     - 0.849
     - 0.757
     - 2.274
     - 0.326
   * - AXI4-Lite in
     - 4.067
     - 0.431
     - 6.286
     - 0.128
   * - AXI4-Lite out
     - 5.500
     - 0.567
     - 6.931
     - 0.177
   * - Sample beat into the groups
     - 0.729 (1)
     - 1.272 (2)
     - 4.721 (1)
     - 0.446 (2)
   * - Residual beat out of the groups
     - 0.909 (0)
     - 0.879 (2)
     - 4.627 (0)
     - 0.281 (2)
   * - Phasor broadcast
     - 0.598 (3)
     - 1.516 (1)
     - 4.640 (3)
     - 0.492 (1)
   * - Amplitude gather
     - 0.811 (0)
     - 0.961 (2)
     - 4.810 (0)
     - 0.305 (2)
   * - Configuration into the groups
     - 0.856 (3)
     - 1.135 (1)
     - 4.836 (3)
     - 0.352 (1)
   * - Configuration readback
     - 0.383 (0)
     - 1.888 (1)
     - 4.412 (0)
     - 0.675 (2)
   * - Coil group reset (recovery, removal)
     - 1.687 (0)
     - 1.967 (2)
     - 4.929 (0)
     - 0.738 (2)

The worst setup endpoints at the slow corner, from ``interfaces.txt``::

   samples_in             130     0.804     0.465  u_stream_input.s_axis_tready$_DFF_PP0_/D
   m_axis_tready            1     0.849     0.757  u_stream_output.m_axis_tdata[65]$_DFFE_PP0P_/D
   phasor_broadcast_3      75     0.598     2.598  u_coil_group_3/word_demod_im[4]$_DFFE_PN0P_/D
   config_out_0            34     0.383     2.950  u_core_registers.response_data[4]$_DFFE_PP0P_/D
   config_out_3            34     0.415     2.932  u_core_registers.response_data[4]$_DFFE_PP0P_/D

The configuration readback of groups 0 and 3 is the top's worst path (the flat setup WNS is
the same 0.383 ns), because both ends of the strip answer into ``u_core_registers`` near the
middle. The broadcast is tightest into group 3, the group farthest from the phasor generator, whose
cells lie at x = 621 to 1,912 um. The sample interface's worst setup path ends at the ``s_axis_tready``
register, 1.8 mm from the ``s_axis`` pins (the cells and buses record of route-13), and not at
the input data registers. The AXI4-Lite paths keep more than 4 ns of setup slack at the slow
corner, and their hold at the fast corner (0.128 ns) is the smallest of all interfaces.

Checks and limits
-----------------

The target was seen to fail on bad input. With the top's sign-off extraction named in a
missing folder both corners end in ``FAIL, nbt_top: no sign-off extraction``. A copy of the
script in which ``s_axis_tready`` was misspelt ended with ``FAIL, s_axis_tready matches no
pin`` at both corners. The flat timing check, whose loading the target shares, gave the same
figures before and after the change (slow setup WNS 0.383 ns, fast hold WNS 0.078 ns, skew
0.277 and 0.145 ns).

Only ``func`` mode was timed. The shift mode's port budgets (10 ns) are judged by sign-off at
the top, not here. The coil groups' internal paths and the strip's own register paths are
part of no row and are covered by the flat check's totals only.

Strip-2
-------

The same command on strip-2, the layout of release 1.0, with sign-off's extraction of its
whole run. Every slack is positive. The tightest interface is the samples input at the slow
corner (0.308 ns, into ``frame_parity``), whose ``tvalid`` and ``tlast`` inputs run about
2 mm to the stream's control registers (the route record of strip-2).

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - Samples in
     - 0.308
     - 0.451
     - 2.701
     - 0.168
   * - s_axis_tready
     - 1.591
     - 1.916
     - 3.200
     - 0.619
   * - Residual out
     - 1.465
     - 0.640
     - 2.652
     - 0.226
   * - m_axis_tready
     - 0.645
     - 0.595
     - 2.232
     - 0.196
   * - AXI4-Lite in
     - 4.191
     - 0.420
     - 6.332
     - 0.131
   * - AXI4-Lite out
     - 6.084
     - 0.529
     - 7.113
     - 0.181
   * - Sample beat into the groups
     - 0.470 (3)
     - 0.804 (1)
     - 4.729 (0)
     - 0.253 (1)
   * - Residual beat from the groups
     - 0.493 (0)
     - 0.777 (3)
     - 4.693 (0)
     - 0.260 (3)
   * - Phasor broadcast
     - 0.590 (3)
     - 1.313 (2)
     - 4.756 (0)
     - 0.471 (2)
   * - Amplitude gather
     - 1.127 (0)
     - 0.977 (1)
     - 4.912 (0)
     - 0.318 (1)
   * - Configuration into the groups
     - 0.708 (3)
     - 1.337 (2)
     - 4.853 (3)
     - 0.450 (1)
   * - Configuration answer from the groups
     - 0.569 (0)
     - 2.358 (2)
     - 4.521 (3)
     - 0.770 (2)
   * - Group reset (recovery, removal)
     - 1.458 (3)
     - 1.908 (1)
     - 4.908 (3)
     - 0.730 (1)
