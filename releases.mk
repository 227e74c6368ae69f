# earlier releases, each built from its release commit in a work tree of its own by that commit's make, and their
# final DEFs compared with those of their release runs (r30, r33, r38 and r41)
# Release 2.0's final DEF is also the start of the sign-off's frozen check, which keeps the hand-off abstract.
RELEASE_TREES := build/releases
RELEASE_NAMES := 1.1 1.2 1.3 2.0
RELEASE_1_1_DEF := 62d2acff66d3da6da0f06924b9cd04da1a75ac8e5585440ff5aba66a4bab2ced
RELEASE_1_2_DEF := 543ea48acd5a44900f8c426bf62b5242fad4208b77c676bc12c245eb874196ca
RELEASE_GRADE_DEF := bd70a320d775e62bafacac072cf27df41b4c7bb53102aa580345400ed8b2c44b
RELEASE_2_0_DEF := dd81f7bf91fcd24e8cd0788e127268f910c84695bc78fee4b0f4d96bcfc0d286

RELEASE_COMMIT_1.1 := b3efa82c0cfa941ec5f9d4ea297d2c4770621f35
RELEASE_TARGETS_1.1 := final
RELEASE_DEFS_1.1 := build/chebec_nlm/final/chebec_nlm.def:$(RELEASE_1_1_DEF)

RELEASE_COMMIT_1.2 := 76574e60d454cddfaf451f21987436cbaf999ac8
RELEASE_TARGETS_1.2 := eco-final
RELEASE_DEFS_1.2 := build/chebec_nlm_frame_tlast/final/chebec_nlm.def:$(RELEASE_1_2_DEF)

# release 1.3 is release 1.2's layout and the 180 MHz grade
RELEASE_COMMIT_1.3 := f5d3b0c0e9d9c3194c124bcceaa47e96a0f683d0
RELEASE_TARGETS_1.3 := eco-final grade-final
RELEASE_DEFS_1.3 := build/chebec_nlm_frame_tlast/final/chebec_nlm.def:$(RELEASE_1_2_DEF) \
  build/chebec_nlm_180/final/chebec_nlm.def:$(RELEASE_GRADE_DEF)

RELEASE_COMMIT_2.0 := d29daead3759ad7dfd76d058c1db58fb2648df84
RELEASE_TARGETS_2.0 := bist-final
RELEASE_DEFS_2.0 := build/chebec_nlm_bist/final/chebec_nlm.def:$(RELEASE_2_0_DEF)

# Each tree builds at $(THREADS) threads; make -j N builds N of them side by side.
$(addprefix release-,$(RELEASE_NAMES)): release-%:
	@scripts/release_build.sh $(RELEASE_TREES)/$* $(RELEASE_COMMIT_$*) "$(RELEASE_TARGETS_$*)" "THREADS=$(THREADS)" \
	  $(RELEASE_DEFS_$*)
release-layouts: $(addprefix release-,$(RELEASE_NAMES))
.PHONY: release-layouts $(addprefix release-,$(RELEASE_NAMES))
