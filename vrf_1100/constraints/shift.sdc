# Shift runs at 10 ns on both clocks in both speed grades, and the scan ports, the case values and the
# port budgets of that mode do not depend on the functional clock, so the grade's shift mode is
# release 1.1's.
source constraints/shift.sdc
