# no rows at the top, so that a case judges the partition copies alone
set skew_schedule {}
