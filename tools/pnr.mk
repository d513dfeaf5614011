# The tree builder spends skew on data paths unless bounded, so the level's skew budget goes to it as a limit.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew $(CTS_MAX_SKEW)
