# PHY supply rail drop

PHY_RAILS_DEF ?= $(BUILD)/hsr_top/final.def
PHY_RAILS_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
PHY_RAILS_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: phy-rails phy-rails-test

# Measure the route as it is, and never rebuild it
phy-rails:
	@test -s $(PHY_RAILS_DEF) || { echo "phy-rails: FAILED, $(PHY_RAILS_DEF) is missing, route the top first"; exit 1; }
	$(PHY_RAILS_PYTHON) scripts/phy_rails.py --def $(PHY_RAILS_DEF) --tech-lef $(PHY_RAILS_TECH_LEF) \
	  --lef views/phy/sensor_rx_phy.lef

# Straight bars must measure as their squares give, and every bad copy of the route must fail
phy-rails-test:
	PHY_RAILS_DEF=$(PHY_RAILS_DEF) PHY_RAILS_TECH_LEF=$(PHY_RAILS_TECH_LEF) PHY_RAILS_PYTHON=$(PHY_RAILS_PYTHON) \
	  PHY_RAILS_TEST_WORK=$(BUILD)/phy_rails_test tests/phy_rails/run_test.sh
