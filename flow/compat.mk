# Pin compatibility with a released abstract

# Each product holds the die, pins and supply stripes of its release 4.0
# abstract. The main line's is byte for byte that of release 3.0, whose
# reference it keeps.
PIN_REFERENCE_RELEASE_rosefinch := 3.0
PIN_REFERENCE_COMMIT_rosefinch := 3700587
PIN_REFERENCE_RELEASE_rosefinch_2k := 4.0
PIN_REFERENCE_COMMIT_rosefinch_2k := b55471b

PIN_COMPAT_LEF ?= $(BUILD_DIR)/$(DESIGN).lef
PIN_REFERENCE_RELEASE ?= $(PIN_REFERENCE_RELEASE_$(DESIGN))
PIN_REFERENCE_COMMIT ?= $(PIN_REFERENCE_COMMIT_$(DESIGN))
PIN_REFERENCE := tests/compat/$(DESIGN)-$(PIN_REFERENCE_RELEASE).pins
PIN_COMPAT_WORK := $(BUILD_DIR)/checks/pin_compat_self_test

.PHONY: pin-compat pin-compat-self-test pin-reference

pin-compat:
	python3 scripts/pin_compat.py --reference $(PIN_REFERENCE) --lef $(PIN_COMPAT_LEF)

# Damaged copies of the abstract must be refused, a grown die among them,
# and one with the routing's shapes renewed accepted
pin-compat-self-test:
	@rm -rf $(PIN_COMPAT_WORK)
	python3 scripts/pin_compat.py --self-test --reference $(PIN_REFERENCE) --lef $(PIN_COMPAT_LEF) --work $(PIN_COMPAT_WORK)

# Regenerate the reference from the released abstract, which the build
# does not keep
pin-reference:
	@test -n "$(PIN_REFERENCE_LEF)" || { echo "pin reference: set PIN_REFERENCE_LEF to the abstract of release $(PIN_REFERENCE_RELEASE)"; exit 1; }
	python3 scripts/pin_compat.py --write-reference $(PIN_REFERENCE_LEF) --release $(PIN_REFERENCE_RELEASE) \
	  --commit $(PIN_REFERENCE_COMMIT) --output $(PIN_REFERENCE)
