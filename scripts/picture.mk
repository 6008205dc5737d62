# layout picture of a placed or routed database: make picture ODB=... PNG=...
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_VARIANT ?= $(or $(FLOW_VARIANT),base)
ODB ?= build/flow/results/asap7/ettringite_bin/$(PICTURE_VARIANT)/3_place.odb
PNG ?= build/picture/placed_$(PICTURE_VARIANT).png

.PHONY: picture

picture:
	$(PICTURE_PYTHON) scripts/layout_picture.py $(ODB) $(PNG)

# where the detailed router left its violations: make drc-map FLOW_VARIANT=...
DRC_REPORT ?= build/flow/reports/asap7/ettringite_bin/$(PICTURE_VARIANT)/5_route_drc.rpt
DRC_PNG ?= build/picture/drc_$(PICTURE_VARIANT).png

.PHONY: drc-map

drc-map:
	python3 scripts/drc_map.py build/flow/results/asap7/ettringite_bin/$(PICTURE_VARIANT) $(DRC_REPORT) $(DRC_PNG)
