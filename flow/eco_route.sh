#!/bin/sh
# ECO ROUTE
# Routes the patched database as a whole (flow/eco_route.py). The router's markers are
# printed and left in ECO_DRC; the output database is written either way, so that the
# sign-off run's routing check reads what is left. The earlier scratch-session route in
# rounds, each ended by the router's check of the whole database, did not converge on the
# seventh full pass (run record "Seventh full pass").
set -eu
OUTPUT_DB=$OUTPUT_DB openroad -python -no_splash -exit flow/eco_route.py
