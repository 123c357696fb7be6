# Power fail at maximum die timings

The journal closed the recording in time (Recording index, section Journal). The older figures are in the run record Power fail at typical die timings.
