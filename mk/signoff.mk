# Every level from a clean checkout, then sign-off of each level
#
# The flow ends at placement for now, so the checks that need a routed
# database, a GDS or parasitics cannot run and fail; they are listed in
# signoff/pending.
.PHONY: signoff signoff-part signoff-top

signoff: part-place top-place
	@status=0; \
	$(MAKE) --no-print-directory signoff-part || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	exit $$status

signoff-part:
	signoff run signoff/abarb_part.toml --out $(BUILD)/signoff/abarb_part

signoff-top:
	signoff run signoff/abarb_top.toml --out $(BUILD)/signoff/abarb_top
