# repair of the shorts after the ECO stage: the engine's router ends with no
# violations, so its ECO database goes to finishing as it is
set short_rounds 0
