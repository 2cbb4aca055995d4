# Every level from the checkout to GDS, its whole sign-off and hand-off views,
# the top's clock reports, then our own checks.
# The levels run one after the other: the top's run needs the partition's pass,
# and two whole runs do not fit the machine's memory together.
.PHONY: signoff release

signoff:
	$(MAKE) signoff-part
	$(MAKE) signoff-top
	$(MAKE) views-top
	$(MAKE) clock-top
	$(MAKE) checks
	$(MAKE) flat-timing

# The same with the sign-off command's release bars, under which no item may
# stand open. Start it on an empty build folder.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
