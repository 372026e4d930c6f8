# Timing and repairs of every later stage count what switching neighbours
# do to late and early edges, as the crosstalk analysis reads them, and no
# other term of the router's sign-off aim
set_signoff_aim -coupling 2
set_signoff_parts -fitted_terms 0 -follow_tree 0 -port_growth 0 -crosstalk_terms 1
