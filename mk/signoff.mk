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
# one fails, and the target fails if any did. The stage table
# (mk/stage_table.mk) is written last, into $(BUILD)/stage_table.csv.
#
# SIGNOFF_FLAGS passes flags to both `signoff run` commands (--record for a
# release run, which writes runs/signoff.csv).
.PHONY: signoff signoff-part signoff-top signoff-own signoff-part-eco1 signoff-top-eco1 \
  signoff-part-all signoff-top-all signoff-own-eco1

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
	$(call signoff_pair,signoff-part-all,top-final); \
	$(call signoff_pair,signoff-top-all,signoff-own); \
	$(MAKE) --no-print-directory stage-table || { echo "signoff: stage-table failed"; status=1; }; \
	echo "signoff: ended after $$(( ($$(date +%s) - start) / 60 )) min, status $$status"; \
	exit $$status

signoff-part:
	signoff run signoff/abarb_part.toml -j $(SIGNOFF_PART_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/abarb_part

signoff-top:
	signoff run signoff/abarb_top.toml -j $(SIGNOFF_TOP_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/abarb_top

# ECO 1: the partition's stage and sign-off follow the released partition's
# sign-off beside the top's flow; the top's ECO stage, which starts from the
# released top's final database, and its sign-off run beside the released
# top's sign-off
SIGNOFF_ECO1_THREADS ?= 6

signoff-part-eco1:
	signoff run signoff/abarb_part_eco1.toml -j $(SIGNOFF_PART_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/abarb_part_eco1

signoff-top-eco1:
	signoff run signoff/abarb_top_eco1.toml -j $(SIGNOFF_ECO1_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/abarb_top_eco1

# $(call signoff_steps,STEP ...): each step in turn, every one run, failing if any failed
define signoff_steps
	@status=0; \
	for step in $(1); do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status
endef

signoff-part-all:
	$(call signoff_steps,signoff-part part-eco1 signoff-part-eco1)

signoff-top-all:
	( $(MAKE) --no-print-directory signoff-top > $(SIGNOFF_LOGS)/signoff-top.log 2>&1 ) & released=$$!; \
	status=0; \
	for step in top-eco1 signoff-top-eco1 signoff-own-eco1; do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	wait $$released || { echo "signoff: signoff-top failed"; tail -n 30 $(SIGNOFF_LOGS)/signoff-top.log; status=1; }; \
	exit $$status

# The project's own checks on ECO 1's databases
signoff-own-eco1:
	$(call signoff_steps,top-eco1-unchanged checks-eco1 timing-eco1 scan-shift-eco1 scan-shift-eco1-cases top-eco1-cases handoff-eco1 abstract-check-eco1)

# The project's own checks on the final databases, each with its bad cases.
# The hand-off views are built before the abstract check, which judges them.
signoff-own:
	$(call signoff_steps,checks checks-cases timing timing-cases scan-shift scan-shift-cases \
	  coupling-part coupling-cases handoff abstract-check abstract-check-case bench-cases)
