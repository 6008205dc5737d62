# layout picture of a placed or routed database: make picture ODB=... PNG=...
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_VARIANT ?= $(or $(FLOW_VARIANT),base)
ODB ?= build/flow/results/asap7/ettringite_bin/$(PICTURE_VARIANT)/3_place.odb
PNG ?= build/picture/placed_$(PICTURE_VARIANT).png

.PHONY: picture

picture:
	$(PICTURE_PYTHON) scripts/layout_picture.py $(ODB) $(PNG)
