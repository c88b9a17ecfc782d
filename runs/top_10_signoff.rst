slice-10 and top-10: make signoff again, on a new machine with signoff 1.6d
============================================================================

``make signoff`` ran in a fresh clone of commit df38bdd on a replaced machine, with the sign-off
command at version 1.6d. It rebuilt both levels from the RTL to GDS, ran the sign-off command on
each and then the project's checks, in 2 hours 14 minutes::

  SIGNOFF PASS rpm_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  === signoff-slice: PASS after 29.7 min
  === top-final: PASS after 29.7 min
  SIGNOFF PASS rpm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  === signoff-top: PASS after 97.9 min
  === signoff-checks: PASS after 97.9 min
  6 passed, 0 failed

Nothing in the flow changed since top-09, and every recorded figure came out the same as in
slice-09 and top-09: slice setup +43.1 ps and hold +9.7 ps, top setup 0.0 ps on a lockup latch's
input, hold +9.3 ps (shift, SS), static drop 1.29%, power 495.4 mW, wire length 507,230 um. The
only difference is the top's count of timed endpoints, 17,264 against 17,266, which the newer
command counts. The lock was not compared in the clone, which has no locked copy beside it.

The project's checks on the same build::

  PASS setup_func_SS: worst slack 0.0 ps from u_slice7/u_bank0.held_tag[12]$_DFF_P_/QN to u_scan_lockup14/D
  PASS hold_func_FF: worst slack 9.7 ps from u_slice6/u_walker.g_entry[8].valid_q$_SDFFE_PP0P_/QN to u_slice6/u_walker.capture_target[9]$_DFFE_PP_/SI
  PASS hold_shift_SS: worst slack 5.7 ps from u_regs.access_rdata[14]$_DFFE_PP_/QN to u_apb.apb_prdata[14]$_DFFE_PP_/D
  flat_timing: PASS
  four_state: PASS
  scan_shift: PASS (slice: 2 chains of 2669; top: 16 chains, 46,532 flops)
  check_vt_share: PASS (0.0% SLVT at both levels)
  check_top_floorplan: PASS (channels 11.772 to 11.880 um)

The guide to the tools' traps now says that a block's timing views must be written one corner
to a session. The slice's views already are (``flow/rpm_slice/views.tcl``, one make rule per
corner), so nothing changed for it.
