# Tools that the build needs

.PHONY: require-tools
require-tools:
	@for tool in signoff gatesyn laypnr poppy eqcheck openroad yosys verilator python3; do \
		command -v $$tool >/dev/null || { echo "require-tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "require-tools: every tool is installed"
