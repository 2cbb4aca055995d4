# Gianyar-IDG
.DEFAULT_GOAL := help

help:
	@echo "targets: see README.md"

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))
