# Sensor views

SENSOR_CHECK_WORK := $(BUILD)/checks/sensor_views

.PHONY: sensor-views-check

# Hold the sensor's abstract, Liberty views and model to the interface
sensor-views-check:
	$(PYTHON) scripts/check_sensor_views.py --sim '$(FOUR_STATE_SIM)' --work $(SENSOR_CHECK_WORK) --pending signoff/pending
