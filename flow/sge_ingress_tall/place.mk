# Ingress placement settings, derivative tall

export PLACE_DENSITY = 0.62
