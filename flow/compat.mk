# Pin compatibility with a released abstract

PIN_COMPAT_LEF ?= $(BUILD_DIR)/$(DESIGN).lef
PIN_REFERENCE_RELEASE ?= 2.0
PIN_REFERENCE_COMMIT ?= fc23461
PIN_REFERENCE := tests/compat/$(DESIGN)-$(PIN_REFERENCE_RELEASE).pins
PIN_COMPAT_WORK := $(BUILD_DIR)/checks/pin_compat_self_test

.PHONY: pin-compat pin-compat-self-test pin-reference

pin-compat:
	python3 scripts/pin_compat.py --reference $(PIN_REFERENCE) --lef $(PIN_COMPAT_LEF)

# Damaged copies of the abstract must be refused, and a grown die accepted
pin-compat-self-test:
	@rm -rf $(PIN_COMPAT_WORK)
	python3 scripts/pin_compat.py --self-test --reference $(PIN_REFERENCE) --lef $(PIN_COMPAT_LEF) --work $(PIN_COMPAT_WORK)

# Regenerate the reference from the released abstract, which the build
# does not keep
pin-reference:
	@test -n "$(PIN_REFERENCE_LEF)" || { echo "pin reference: set PIN_REFERENCE_LEF to the abstract of release $(PIN_REFERENCE_RELEASE)"; exit 1; }
	python3 scripts/pin_compat.py --write-reference $(PIN_REFERENCE_LEF) --release $(PIN_REFERENCE_RELEASE) \
	  --commit $(PIN_REFERENCE_COMMIT) --output $(PIN_REFERENCE)
