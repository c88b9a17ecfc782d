# ECO A on ECO B's routed top. ECO B moved the channel's pins and repaired only the channel's paths, so
# the lookup paths that ECO A repairs are as the base left them, less what ECO B's legalisation moved.
# ECO A's script finds every endpoint from the lookup ports and every cell from that endpoint's worst
# path as this database times it, never from a list taken from the ECO A run, so it runs unchanged
# here: make passes it ECO B's database and both changes' constraints.
source flow/rpm_top/eco_a.tcl
