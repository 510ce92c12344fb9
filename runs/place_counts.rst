Placement at 6 taps: the observation count
==========================================

The first placement of the 79,531-cell netlist met func_B and scan_shift but
not func_A::

   place func_A setup_wns_ss -72.0 setup_tns_ss -687.7 hold_wns_ff -19.7 hold_tns_ff -923.4
   place func_B setup_wns_ss 34.5 setup_tns_ss 0.0 hold_wns_ff -19.7 hold_tns_ff -923.4
   place scan_shift setup_wns_ss 651.3 setup_tns_ss 0.0 hold_wns_ff -19.7 hold_tns_ff -941.2

Every failing endpoint was a bit of the sequencer's 32-bit observation count.
The path starts at ``obs_tvalid``, which arrives 366 ps into the cycle, and runs
through the count's carry chain::

   366.00  366.00 ^ input external delay
   ...
   827.10 ^ u_sequencer.obs_count[26]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
   -72.02   slack (VIOLATED)

The handshake now only loads the sample number into a register, and both counts
advance a cycle later on the slot pulses. The counts feed the observation lead
limit, which was already registered, and the read-only count registers. All
bench runs pass unchanged.
