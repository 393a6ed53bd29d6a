# layer comparison of two GDS streams

GDS_LAYERS_DIR := $(BUILD)/gds-layers
GDS_LAYERS_BASE ?= $(PNR_ROOT)/hsr_top_100mhz/5_final.gds
GDS_LAYERS_BASE_TOP ?= hsr_top
GDS_LAYERS_ALLOW ?= mcon,met1,via,met2,via2,met3
GDS_LAYERS_NEW ?= $(GDS_LAYERS_BASE)
GDS_LAYERS_TOP ?= $(GDS_LAYERS_BASE_TOP)
GDS_LAYERS_REPORT ?= $(GDS_LAYERS_DIR)/layers.tsv
GDS_LAYERS_RUN = $(KLAYOUT_PYTHON) scripts/gds_layers.py $(1) $(2) $(3) $(4) --allow $(GDS_LAYERS_ALLOW) --threads $(THREADS)

# The streams are inputs, not prerequisites, so that make never starts a
# layout stage to remake one.
gds-layers:
	@test -n "$(GDS_LAYERS_OLD)" || { echo "FAIL gds layers: GDS_LAYERS_OLD names no stream"; exit 1; }
	@mkdir -p $(GDS_LAYERS_DIR)
	@$(call GDS_LAYERS_RUN,$(GDS_LAYERS_OLD),$(GDS_LAYERS_NEW),$(GDS_LAYERS_TOP),$(GDS_LAYERS_REPORT))

# bad inputs made from a copy of the base stream
define GDS_LAYERS_EDIT
import collections
import sys

import klayout.db as db

source, top_name, case, target = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{source} has no cell {top_name}")
micron = int(round(1 / layout.dbu))


def free_box(layer):
    extent = top.bbox()
    for step in range(1, 1000):
        corner = db.Point(extent.left + step * 5 * micron, extent.bottom + step * 5 * micron)
        box = db.Box(corner, corner + db.Vector(micron, micron))
        if top.begin_shapes_rec_touching(layer, box).at_end():
            return box
    sys.exit(f"no free square on layer {layout.get_info(layer)}")


if case in ("met4", "met2"):
    layer = layout.layer(71 if case == "met4" else 69, 20)
    box = free_box(layer)
    top.shapes(layer).insert(box)
    print(f"{case}: a 1 um square at {box} in {top_name}")
elif case == "met4_label":
    layer = layout.layer(71, 5)
    box = free_box(layer)
    top.shapes(layer).insert(db.Text("eco_probe", db.Trans(box.center().to_v())))
    print(f"{case}: a label at {box.center()} in {top_name}")
elif case == "li1":
    # the li1 cell with the fewest placements, so that the edit stays small
    layer = layout.layer(67, 20)
    placed = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            placed[instance.cell_index] += placed[index] * instance.size()
    cells = [layout.cell(index) for index in placed if placed[index] and not layout.cell(index).shapes(layer).is_empty()]
    cell = min(cells, key=lambda cell: (placed[cell.cell_index()], cell.name))
    shape = next(iter(cell.shapes(layer).each()))
    before = str(shape)
    shape.transform(db.Trans(micron, 0))
    print(f"{case}: {before} of {cell.name} ({placed[cell.cell_index()]} placements) moved by 1 um")
else:
    sys.exit(f"unknown case {case}")

layout.write(target)
endef
export GDS_LAYERS_EDIT

# each case: the edit, whether the comparison must fail or pass, and the line
# that it must print
GDS_LAYERS_CASES := met4:fail:'^FAIL gds layers: met4\.drawing 71/20 differs' \
  li1:fail:'^FAIL gds layers: li1\.drawing 67/20 differs' \
  met4_label:fail:'^FAIL gds layers: met4\.label 71/5 differs' \
  met2:pass:'^PASS gds layers: changed masks met2$$'

gds-layers-bad-input:
	@test -f $(GDS_LAYERS_BASE) || { echo "FAIL gds-layers-bad: $(GDS_LAYERS_BASE) is missing"; exit 1; }
	@mkdir -p $(GDS_LAYERS_DIR)/bad
	@status=0; \
	for entry in $(GDS_LAYERS_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; expect=$${rest%%:*}; pattern=$${rest#*:}; \
	  log=$(GDS_LAYERS_DIR)/bad/$$name.log; \
	  $(KLAYOUT_PYTHON) -c "$$GDS_LAYERS_EDIT" $(GDS_LAYERS_BASE) $(GDS_LAYERS_BASE_TOP) $$name $(GDS_LAYERS_DIR)/bad/$$name.gds \
	    > $(GDS_LAYERS_DIR)/bad/$$name.edit.log 2>&1 || { echo "FAIL gds-layers-bad $$name: the bad input was not made"; \
	    tail -5 $(GDS_LAYERS_DIR)/bad/$$name.edit.log; status=1; continue; }; \
	  if $(call GDS_LAYERS_RUN,$(GDS_LAYERS_BASE),$(GDS_LAYERS_DIR)/bad/$$name.gds,$(GDS_LAYERS_BASE_TOP),$(GDS_LAYERS_DIR)/bad/$$name.tsv) \
	    > $$log 2>&1; then result=pass; else result=fail; fi; \
	  if [ $$result = $$expect ] && grep -q -- "$$pattern" $$log; then \
	    echo "PASS gds-layers-bad $$name: $$(cat $(GDS_LAYERS_DIR)/bad/$$name.edit.log), $$(grep -m1 -- "$$pattern" $$log)"; \
	  else \
	    echo "FAIL gds-layers-bad $$name: the comparison did $$result, it must $$expect with '$$pattern'"; tail -5 $$log; status=1; \
	  fi; \
	done; \
	for name in no_top no_file; do \
	  log=$(GDS_LAYERS_DIR)/bad/$$name.log; \
	  if [ $$name = no_top ]; then top=no_such_cell; new=$(GDS_LAYERS_BASE); else top=$(GDS_LAYERS_BASE_TOP); new=$(GDS_LAYERS_DIR)/bad/no_such_file.gds; fi; \
	  if $(call GDS_LAYERS_RUN,$(GDS_LAYERS_BASE),$$new,$$top,$(GDS_LAYERS_DIR)/bad/$$name.tsv) > $$log 2>&1; then \
	    echo "FAIL gds-layers-bad $$name: the comparison passed"; status=1; \
	  elif grep -q "^FAIL gds layers: .*\(has no cell\|is missing\)" $$log; then \
	    echo "PASS gds-layers-bad $$name: $$(grep -m1 '^FAIL gds layers' $$log)"; \
	  else \
	    echo "FAIL gds-layers-bad $$name: the comparison failed without naming the missing input"; tail -5 $$log; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: gds-layers gds-layers-bad-input
