# ----------------------------------------------------------------------------
# alc_cluster_function.toml  Coverage and mutant settings of the testbench
# ----------------------------------------------------------------------------
