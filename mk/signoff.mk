# Every level from a clean checkout to GDS, then sign-off of each level and
# the project's own checks
#
# The partition is built first. Its final database and extraction give the
# views that the top is built with, so the top's flow runs beside the
# partition's sign-off, which reads only the partition's results and the
# RTL. The top's sign-off reads the partition's sign-off report (power and
# levels), so it starts once that has ended; the project's own checks read
# only the flow's results and run beside it. Each parallel step writes its
# own log under $(BUILD)/logs/signoff. Every step runs even when an earlier
# one fails, and the target fails if any did.
#
# SIGNOFF_FLAGS passes flags to both `signoff run` commands (--record for a
# release run, which writes runs/signoff.csv).
.PHONY: signoff signoff-part signoff-top signoff-own

SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(BUILD)/logs/signoff

# $(call signoff_pair,FIRST,SECOND): both steps at once, each to its own log
define signoff_pair
	mkdir -p $(SIGNOFF_LOGS); \
	echo "signoff: $(1) and $(2) in parallel, logs in $(SIGNOFF_LOGS)"; \
	( $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1 ) & first=$$!; \
	( $(MAKE) --no-print-directory $(2) > $(SIGNOFF_LOGS)/$(2).log 2>&1 ) & second=$$!; \
	wait $$first || { echo "signoff: $(1) failed (tail of its log follows)"; tail -n 30 $(SIGNOFF_LOGS)/$(1).log; status=1; }; \
	wait $$second || { echo "signoff: $(2) failed (tail of its log follows)"; tail -n 30 $(SIGNOFF_LOGS)/$(2).log; status=1; }; \
	tail -n 40 $(SIGNOFF_LOGS)/$(1).log $(SIGNOFF_LOGS)/$(2).log
endef

signoff:
	@status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory part-final || { echo "signoff: part-final failed"; status=1; }; \
	$(call signoff_pair,signoff-part,top-final); \
	$(call signoff_pair,signoff-top,signoff-own); \
	echo "signoff: ended after $$(( ($$(date +%s) - start) / 60 )) min, status $$status"; \
	exit $$status

signoff-part:
	signoff run signoff/abarb_part.toml -j $(SIGNOFF_PART_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/abarb_part

signoff-top:
	signoff run signoff/abarb_top.toml -j $(SIGNOFF_TOP_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/abarb_top

# The project's own checks on the final databases, each with its bad cases.
# The hand-off views are built before the abstract check, which judges them.
signoff-own:
	@status=0; \
	for step in checks checks-cases timing timing-cases scan-shift scan-shift-cases \
	  coupling-part coupling-cases handoff abstract-check abstract-check-case bench-cases; do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff-own: $$step failed"; status=1; }; \
	done; \
	exit $$status
