# Every level from the checkout to GDS, its whole sign-off and hand-off views,
# the top's clock reports, then our own checks.
# The levels run one after the other: the top's run needs the partition's pass,
# and two whole runs do not fit the machine's memory together.
.PHONY: signoff release

# Our checks and flat timing both run even when one of them fails, so that a
# known miss of the checks leaves flat timing's figures all the same.
signoff:
	$(MAKE) signoff-part
	$(MAKE) signoff-top
	$(MAKE) views-top
	$(MAKE) clock-top
	@failed=0; $(MAKE) -k checks || failed=1; $(MAKE) flat-timing || failed=1; exit $$failed

# The same with the sign-off command's release bars, under which no item may
# stand open. Start it on an empty build folder.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
