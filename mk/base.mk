# RELEASE 1.5 BASE
# Release 1.6's tile is release 1.5's routed tile with an ECO applied, and
# release 1.6's column was release 1.5's layout, which the column's abstract
# is compared with. Both are rebuilt by the flow of that commit, from its own
# sources, in a folder of their own. The layouts repeat
# exactly at their pinned thread counts, so the final DEFs must match the
# checksums in flow/base.sha256, which make base-checksums wrote from the
# release run of commit fb42a64.
BASE_COMMIT := fb42a647a7c8e56600eca001a4deea273746a83d
BASE_SOURCE := build/base/src
BASE_BUILD := $(BASE_SOURCE)/build
BASE_TARGETS := final-tile views-tile final-column synth-column
BASE_TILE := $(addprefix $(BASE_BUILD)/tile/,8_final.odb 8_final.def 8_final.v 8_final.sdc 8_final.spef 8_final.gds \
  tile.lef tile_slow.lib tile_typical.lib tile_fast.lib)
BASE_COLUMN := $(addprefix $(BASE_BUILD)/column/,8_final.odb 8_final.def 8_final.v 8_final.sdc 8_final.spef synth.v)

# The commit's tree is taken by git archive, so it carries no git state and
# needs the commit in this checkout's history.
$(BASE_SOURCE)/Makefile:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "base: commit $(BASE_COMMIT) is not in this checkout, so release 1.5 cannot be built"; exit 1; }
	rm -rf $(BASE_SOURCE) && mkdir -p $(BASE_SOURCE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	@test -f $@ || { echo "base: $@ was not extracted"; exit 1; }

# The base's own make runs every time and redoes nothing that its hashes
# find built. It gets none of this make's variables.
$(BASE_TILE) $(BASE_COLUMN) &: $(BASE_SOURCE)/Makefile flow/base.sha256 FORCE
	@echo "base: release 1.5 in $(BASE_SOURCE)"
	@env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(MAKE) -C $(BASE_SOURCE) --no-print-directory $(BASE_TARGETS) \
	  > build/base/make.log 2>&1 || { tail -30 build/base/make.log; echo "base: release 1.5 failed to build"; exit 1; }
	@cd $(BASE_BUILD) && sha256sum --strict -c $(abspath flow/base.sha256) \
	  || { echo "base: the rebuilt layout differs from release 1.5's"; exit 1; }

.PHONY: base base-checksums
base: $(BASE_TILE) $(BASE_COLUMN)

base-checksums: $(BASE_TILE) $(BASE_COLUMN)
	cd $(BASE_BUILD) && sha256sum tile/8_final.def column/8_final.def > $(abspath flow/base.sha256)
