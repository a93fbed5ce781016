# Rev B 1.2 GHz grade settings

# timing repair
# In run b01 the flow's extraction read setup 4.8 ps below sign-off, and the hand-off timer read it
# 4.7 ps below sign-off. Every repair therefore aims 10 ps past zero, twice the larger gap, so that each
# of the three timers finds the block met.
set setup_margin 10
