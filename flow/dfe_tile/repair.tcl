# setup repair before legalization, so that the placed timing reads near what the tree will start from
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
