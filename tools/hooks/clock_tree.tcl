# Clock tree hook

# Even out the tree on the timer
# The builder balances the tree on its own delay model, which read 45.5 ps of skew where the timer read 94.9 ps,
# and the registers at the core's ports fell on two branches 60 ps apart. Rounds are judged on the timer
# against a skew limit below the 50 ps that sign-off allows the port registers.
repair_clock_tree -max_skew $::clock_even_skew
