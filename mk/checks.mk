# Project checks on the routed levels
