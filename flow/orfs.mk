# The configuration that the flow reads: the design's settings up to placement,
# then those of the clock tree, routing and the final stages. The Makefile keys
# each stage only on the files that it reads.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(dir $(lastword $(MAKEFILE_LIST)))late.mk
