# ----------------------------------------------------------------------------
# eco_views.mk  Views of the ECO layout
# ----------------------------------------------------------------------------

# The rules of flow/views.mk run again on the ECO's layout, with its folder,
# database and output folders given on the command line. The patches leave
# the constraints alone, so the ECO's views take the base's SDC.
ECO_VIEWS      = $(ECO_DIR)/views
ECO_SIGNOFF    = $(ECO_DIR)/signoff
ECO_VIEWS_ARGS = --no-print-directory -f $(VIEWS_MAKEFILE) \
                 VIEWS_RESULTS=$(ECO_PNR) VIEWS_DB_NAME=eco.odb VIEWS_DIR=$(ECO_VIEWS) \
                 VIEWS_COMMITTED=views/eco LIBERTY_GAP_RUN=$(ECO_SIGNOFF) LIBERTY_GAP_DEF=$(ECO_PNR)/final.def

# ----------------------------------------------------------------------------
# Views and checks
# ----------------------------------------------------------------------------

ECO_VIEWS_TARGETS = eco-views eco-views-update eco-check-lef eco-check-liberty eco-liberty-gap \
                    eco-release-port-moves eco-input-wire

$(ECO_VIEWS_TARGETS):
	@$(MAKE) $(ECO_VIEWS_ARGS) $(patsubst eco-%,%,$@)

# The gap to the sign-off needs the ECO's own sign-off run, so make
# eco-signoff runs eco-liberty-gap after it
eco-check-views:
	@$(MAKE) $(ECO_VIEWS_ARGS) check-views

# ----------------------------------------------------------------------------
# Port moves
# ----------------------------------------------------------------------------

# The committed base models against the ECO's built ones, every corner
ECO_PORT_MOVES = $(ECO_VIEWS)/port_moves.txt

eco-port-moves:
	@mkdir -p $(ECO_VIEWS)
	@rm -f $(ECO_PORT_MOVES)
	python3 scripts/liberty_compare.py $(VIEWS_COMMITTED) $(ECO_VIEWS) --corners $(VIEWS_CORNERS) \
	  --output $(ECO_PORT_MOVES)

.PHONY: $(ECO_VIEWS_TARGETS) eco-check-views eco-port-moves
