# Every level from a clean checkout to GDS, then sign-off of each level and
# the project's own checks
#
# The partition is built and signed off first. Its final database and
# extraction give the views that the top is built with. Each step runs even
# when an earlier one fails, and the target fails if any did.
.PHONY: signoff signoff-part signoff-top signoff-own

SIGNOFF_STEPS := part-final signoff-part top-final signoff-top signoff-own

signoff:
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

signoff-part:
	signoff run signoff/abarb_part.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/abarb_part

signoff-top:
	signoff run signoff/abarb_top.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/abarb_top

# The project's own checks on the final databases, each with its bad cases.
# The hand-off views are built before the abstract check, which judges them.
signoff-own:
	@status=0; \
	for step in checks checks-cases timing timing-cases scan-shift scan-shift-cases \
	  coupling-part coupling-cases handoff abstract-check abstract-check-case bench-cases; do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff-own: $$step failed"; status=1; }; \
	done; \
	exit $$status
