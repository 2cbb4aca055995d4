# Every level from the checkout to GDS, its whole sign-off and hand-off views,
# then our own checks.
# The levels run one after the other: the top's run needs the partition's pass,
# and two whole runs do not fit the machine's memory together.
.PHONY: signoff

signoff:
	$(MAKE) signoff-part
	$(MAKE) signoff-top
	$(MAKE) views-top
	$(MAKE) checks
	$(MAKE) flat-timing
