# supply feed points under the bumps, for the drop analysis
POWER_ODB ?= $(FLOW_RESULTS)/6_final.odb
POWER_SOURCES := signoff/ettringite_bin.power.toml

.PHONY: power-sources

power-sources:
	openroad -python -exit scripts/power_sources.py $(POWER_ODB) $(POWER_SOURCES)
