# Bad case of make coupling-part: a required setup slack of one whole core
# period, which no path can meet, so the target must fail on setup under the
# track cover.
COUPLING_COVERS := tracks
COUPLING_SETUP_SLACK_PS := 1176
