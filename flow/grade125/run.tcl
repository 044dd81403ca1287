# The 125 MHz grade runs release 1.1's stage scripts and checks as they are, with the grade's settings held in
# place of the release's: GRADE_SETTINGS names the level's settings file, GRADE_SCRIPT the stage or check to run.
# A release script that sets one of the mapped values gets the grade's value instead; any other value passes.
# The last lines of the log count the swaps.
source flow/grade125/map.tcl
source $::env(GRADE_SETTINGS)
source $::env(GRADE_SCRIPT)
grade_report
