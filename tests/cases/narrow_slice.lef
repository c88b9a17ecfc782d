# The bad input of the grade's outline check: an abstract one site narrower than the base slice's, as
# the first grade slice came out when its outline followed its own synthesized area.
VERSION 5.8 ;
MACRO rpm_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 154.494 BY 154.98 ;
END rpm_slice
END LIBRARY
