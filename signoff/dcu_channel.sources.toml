# Written by scripts/power_sources.py from build/dcu_top/3_pdn.odb and build/dcu_channel/final.odb; run it again when either grid moves.
# The partition is fed only where the top's M7 straps cross its M6 pins: the partitions stand at x = 4.896 um,
# so each M7 strap meets every copy at the same x.
[power]
sources.VDD = [
  ["M6", 3.44, 2.004],
  ["M6", 6, 2.004],
  ["M6", 8.56, 2.004],
  ["M6", 11.12, 2.004],
  ["M6", 13.68, 2.004],
  ["M6", 16.24, 2.004],
  ["M6", 18.8, 2.004],
  ["M6", 21.36, 2.004],
  ["M6", 23.92, 2.004],
  ["M6", 26.48, 2.004],
  ["M6", 29.04, 2.004],
  ["M6", 31.6, 2.004],
  ["M6", 34.16, 2.004],
  ["M6", 36.72, 2.004],
  ["M6", 39.28, 2.004],
  ["M6", 41.84, 2.004],
  ["M6", 44.4, 2.004],
  ["M6", 46.96, 2.004],
  ["M6", 49.52, 2.004],
  ["M6", 52.08, 2.004],
  ["M6", 54.64, 2.004],
  ["M6", 57.2, 2.004],
  ["M6", 59.76, 2.004],
  ["M6", 62.32, 2.004],
  ["M6", 64.88, 2.004],
  ["M6", 67.44, 2.004],
  ["M6", 70, 2.004],
  ["M6", 72.56, 2.004],
  ["M6", 75.12, 2.004],
  ["M6", 77.68, 2.004],
  ["M6", 80.24, 2.004],
  ["M6", 82.8, 2.004],
  ["M6", 85.36, 2.004],
  ["M6", 87.92, 2.004],
  ["M6", 90.48, 2.004],
  ["M6", 93.04, 2.004],
  ["M6", 95.6, 2.004],
  ["M6", 3.44, 6.324],
  ["M6", 6, 6.324],
  ["M6", 8.56, 6.324],
  ["M6", 11.12, 6.324],
  ["M6", 13.68, 6.324],
  ["M6", 16.24, 6.324],
  ["M6", 18.8, 6.324],
  ["M6", 21.36, 6.324],
  ["M6", 23.92, 6.324],
  ["M6", 26.48, 6.324],
  ["M6", 29.04, 6.324],
  ["M6", 31.6, 6.324],
  ["M6", 34.16, 6.324],
  ["M6", 36.72, 6.324],
  ["M6", 39.28, 6.324],
  ["M6", 41.84, 6.324],
  ["M6", 44.4, 6.324],
  ["M6", 46.96, 6.324],
  ["M6", 49.52, 6.324],
  ["M6", 52.08, 6.324],
  ["M6", 54.64, 6.324],
  ["M6", 57.2, 6.324],
  ["M6", 59.76, 6.324],
  ["M6", 62.32, 6.324],
  ["M6", 64.88, 6.324],
  ["M6", 67.44, 6.324],
  ["M6", 70, 6.324],
  ["M6", 72.56, 6.324],
  ["M6", 75.12, 6.324],
  ["M6", 77.68, 6.324],
  ["M6", 80.24, 6.324],
  ["M6", 82.8, 6.324],
  ["M6", 85.36, 6.324],
  ["M6", 87.92, 6.324],
  ["M6", 90.48, 6.324],
  ["M6", 93.04, 6.324],
  ["M6", 95.6, 6.324],
  ["M6", 3.44, 10.644],
  ["M6", 6, 10.644],
  ["M6", 8.56, 10.644],
  ["M6", 11.12, 10.644],
  ["M6", 13.68, 10.644],
  ["M6", 16.24, 10.644],
  ["M6", 18.8, 10.644],
  ["M6", 21.36, 10.644],
  ["M6", 23.92, 10.644],
  ["M6", 26.48, 10.644],
  ["M6", 29.04, 10.644],
  ["M6", 31.6, 10.644],
  ["M6", 34.16, 10.644],
  ["M6", 36.72, 10.644],
  ["M6", 39.28, 10.644],
  ["M6", 41.84, 10.644],
  ["M6", 44.4, 10.644],
  ["M6", 46.96, 10.644],
  ["M6", 49.52, 10.644],
  ["M6", 52.08, 10.644],
  ["M6", 54.64, 10.644],
  ["M6", 57.2, 10.644],
  ["M6", 59.76, 10.644],
  ["M6", 62.32, 10.644],
  ["M6", 64.88, 10.644],
  ["M6", 67.44, 10.644],
  ["M6", 70, 10.644],
  ["M6", 72.56, 10.644],
  ["M6", 75.12, 10.644],
  ["M6", 77.68, 10.644],
  ["M6", 80.24, 10.644],
  ["M6", 82.8, 10.644],
  ["M6", 85.36, 10.644],
  ["M6", 87.92, 10.644],
  ["M6", 90.48, 10.644],
  ["M6", 93.04, 10.644],
  ["M6", 95.6, 10.644],
  ["M6", 3.44, 14.964],
  ["M6", 6, 14.964],
  ["M6", 8.56, 14.964],
  ["M6", 11.12, 14.964],
  ["M6", 13.68, 14.964],
  ["M6", 16.24, 14.964],
  ["M6", 18.8, 14.964],
  ["M6", 21.36, 14.964],
  ["M6", 23.92, 14.964],
  ["M6", 26.48, 14.964],
  ["M6", 29.04, 14.964],
  ["M6", 31.6, 14.964],
  ["M6", 34.16, 14.964],
  ["M6", 36.72, 14.964],
  ["M6", 39.28, 14.964],
  ["M6", 41.84, 14.964],
  ["M6", 44.4, 14.964],
  ["M6", 46.96, 14.964],
  ["M6", 49.52, 14.964],
  ["M6", 52.08, 14.964],
  ["M6", 54.64, 14.964],
  ["M6", 57.2, 14.964],
  ["M6", 59.76, 14.964],
  ["M6", 62.32, 14.964],
  ["M6", 64.88, 14.964],
  ["M6", 67.44, 14.964],
  ["M6", 70, 14.964],
  ["M6", 72.56, 14.964],
  ["M6", 75.12, 14.964],
  ["M6", 77.68, 14.964],
  ["M6", 80.24, 14.964],
  ["M6", 82.8, 14.964],
  ["M6", 85.36, 14.964],
  ["M6", 87.92, 14.964],
  ["M6", 90.48, 14.964],
  ["M6", 93.04, 14.964],
  ["M6", 95.6, 14.964],
  ["M6", 3.44, 19.284],
  ["M6", 6, 19.284],
  ["M6", 8.56, 19.284],
  ["M6", 11.12, 19.284],
  ["M6", 13.68, 19.284],
  ["M6", 16.24, 19.284],
  ["M6", 18.8, 19.284],
  ["M6", 21.36, 19.284],
  ["M6", 23.92, 19.284],
  ["M6", 26.48, 19.284],
  ["M6", 29.04, 19.284],
  ["M6", 31.6, 19.284],
  ["M6", 34.16, 19.284],
  ["M6", 36.72, 19.284],
  ["M6", 39.28, 19.284],
  ["M6", 41.84, 19.284],
  ["M6", 44.4, 19.284],
  ["M6", 46.96, 19.284],
  ["M6", 49.52, 19.284],
  ["M6", 52.08, 19.284],
  ["M6", 54.64, 19.284],
  ["M6", 57.2, 19.284],
  ["M6", 59.76, 19.284],
  ["M6", 62.32, 19.284],
  ["M6", 64.88, 19.284],
  ["M6", 67.44, 19.284],
  ["M6", 70, 19.284],
  ["M6", 72.56, 19.284],
  ["M6", 75.12, 19.284],
  ["M6", 77.68, 19.284],
  ["M6", 80.24, 19.284],
  ["M6", 82.8, 19.284],
  ["M6", 85.36, 19.284],
  ["M6", 87.92, 19.284],
  ["M6", 90.48, 19.284],
  ["M6", 93.04, 19.284],
  ["M6", 95.6, 19.284],
  ["M6", 3.44, 23.604],
  ["M6", 6, 23.604],
  ["M6", 8.56, 23.604],
  ["M6", 11.12, 23.604],
  ["M6", 13.68, 23.604],
  ["M6", 16.24, 23.604],
  ["M6", 18.8, 23.604],
  ["M6", 21.36, 23.604],
  ["M6", 23.92, 23.604],
  ["M6", 26.48, 23.604],
  ["M6", 29.04, 23.604],
  ["M6", 31.6, 23.604],
  ["M6", 34.16, 23.604],
  ["M6", 36.72, 23.604],
  ["M6", 39.28, 23.604],
  ["M6", 41.84, 23.604],
  ["M6", 44.4, 23.604],
  ["M6", 46.96, 23.604],
  ["M6", 49.52, 23.604],
  ["M6", 52.08, 23.604],
  ["M6", 54.64, 23.604],
  ["M6", 57.2, 23.604],
  ["M6", 59.76, 23.604],
  ["M6", 62.32, 23.604],
  ["M6", 64.88, 23.604],
  ["M6", 67.44, 23.604],
  ["M6", 70, 23.604],
  ["M6", 72.56, 23.604],
  ["M6", 75.12, 23.604],
  ["M6", 77.68, 23.604],
  ["M6", 80.24, 23.604],
  ["M6", 82.8, 23.604],
  ["M6", 85.36, 23.604],
  ["M6", 87.92, 23.604],
  ["M6", 90.48, 23.604],
  ["M6", 93.04, 23.604],
  ["M6", 95.6, 23.604],
  ["M6", 3.44, 27.924],
  ["M6", 6, 27.924],
  ["M6", 8.56, 27.924],
  ["M6", 11.12, 27.924],
  ["M6", 13.68, 27.924],
  ["M6", 16.24, 27.924],
  ["M6", 18.8, 27.924],
  ["M6", 21.36, 27.924],
  ["M6", 23.92, 27.924],
  ["M6", 26.48, 27.924],
  ["M6", 29.04, 27.924],
  ["M6", 31.6, 27.924],
  ["M6", 34.16, 27.924],
  ["M6", 36.72, 27.924],
  ["M6", 39.28, 27.924],
  ["M6", 41.84, 27.924],
  ["M6", 44.4, 27.924],
  ["M6", 46.96, 27.924],
  ["M6", 49.52, 27.924],
  ["M6", 52.08, 27.924],
  ["M6", 54.64, 27.924],
  ["M6", 57.2, 27.924],
  ["M6", 59.76, 27.924],
  ["M6", 62.32, 27.924],
  ["M6", 64.88, 27.924],
  ["M6", 67.44, 27.924],
  ["M6", 70, 27.924],
  ["M6", 72.56, 27.924],
  ["M6", 75.12, 27.924],
  ["M6", 77.68, 27.924],
  ["M6", 80.24, 27.924],
  ["M6", 82.8, 27.924],
  ["M6", 85.36, 27.924],
  ["M6", 87.92, 27.924],
  ["M6", 90.48, 27.924],
  ["M6", 93.04, 27.924],
  ["M6", 95.6, 27.924],
  ["M6", 3.44, 32.244],
  ["M6", 6, 32.244],
  ["M6", 8.56, 32.244],
  ["M6", 11.12, 32.244],
  ["M6", 13.68, 32.244],
  ["M6", 16.24, 32.244],
  ["M6", 18.8, 32.244],
  ["M6", 21.36, 32.244],
  ["M6", 23.92, 32.244],
  ["M6", 26.48, 32.244],
  ["M6", 29.04, 32.244],
  ["M6", 31.6, 32.244],
  ["M6", 34.16, 32.244],
  ["M6", 36.72, 32.244],
  ["M6", 39.28, 32.244],
  ["M6", 41.84, 32.244],
  ["M6", 44.4, 32.244],
  ["M6", 46.96, 32.244],
  ["M6", 49.52, 32.244],
  ["M6", 52.08, 32.244],
  ["M6", 54.64, 32.244],
  ["M6", 57.2, 32.244],
  ["M6", 59.76, 32.244],
  ["M6", 62.32, 32.244],
  ["M6", 64.88, 32.244],
  ["M6", 67.44, 32.244],
  ["M6", 70, 32.244],
  ["M6", 72.56, 32.244],
  ["M6", 75.12, 32.244],
  ["M6", 77.68, 32.244],
  ["M6", 80.24, 32.244],
  ["M6", 82.8, 32.244],
  ["M6", 85.36, 32.244],
  ["M6", 87.92, 32.244],
  ["M6", 90.48, 32.244],
  ["M6", 93.04, 32.244],
  ["M6", 95.6, 32.244],
  ["M6", 3.44, 36.564],
  ["M6", 6, 36.564],
  ["M6", 8.56, 36.564],
  ["M6", 11.12, 36.564],
  ["M6", 13.68, 36.564],
  ["M6", 16.24, 36.564],
  ["M6", 18.8, 36.564],
  ["M6", 21.36, 36.564],
  ["M6", 23.92, 36.564],
  ["M6", 26.48, 36.564],
  ["M6", 29.04, 36.564],
  ["M6", 31.6, 36.564],
  ["M6", 34.16, 36.564],
  ["M6", 36.72, 36.564],
  ["M6", 39.28, 36.564],
  ["M6", 41.84, 36.564],
  ["M6", 44.4, 36.564],
  ["M6", 46.96, 36.564],
  ["M6", 49.52, 36.564],
  ["M6", 52.08, 36.564],
  ["M6", 54.64, 36.564],
  ["M6", 57.2, 36.564],
  ["M6", 59.76, 36.564],
  ["M6", 62.32, 36.564],
  ["M6", 64.88, 36.564],
  ["M6", 67.44, 36.564],
  ["M6", 70, 36.564],
  ["M6", 72.56, 36.564],
  ["M6", 75.12, 36.564],
  ["M6", 77.68, 36.564],
  ["M6", 80.24, 36.564],
  ["M6", 82.8, 36.564],
  ["M6", 85.36, 36.564],
  ["M6", 87.92, 36.564],
  ["M6", 90.48, 36.564],
  ["M6", 93.04, 36.564],
  ["M6", 95.6, 36.564],
  ["M6", 3.44, 40.884],
  ["M6", 6, 40.884],
  ["M6", 8.56, 40.884],
  ["M6", 11.12, 40.884],
  ["M6", 13.68, 40.884],
  ["M6", 16.24, 40.884],
  ["M6", 18.8, 40.884],
  ["M6", 21.36, 40.884],
  ["M6", 23.92, 40.884],
  ["M6", 26.48, 40.884],
  ["M6", 29.04, 40.884],
  ["M6", 31.6, 40.884],
  ["M6", 34.16, 40.884],
  ["M6", 36.72, 40.884],
  ["M6", 39.28, 40.884],
  ["M6", 41.84, 40.884],
  ["M6", 44.4, 40.884],
  ["M6", 46.96, 40.884],
  ["M6", 49.52, 40.884],
  ["M6", 52.08, 40.884],
  ["M6", 54.64, 40.884],
  ["M6", 57.2, 40.884],
  ["M6", 59.76, 40.884],
  ["M6", 62.32, 40.884],
  ["M6", 64.88, 40.884],
  ["M6", 67.44, 40.884],
  ["M6", 70, 40.884],
  ["M6", 72.56, 40.884],
  ["M6", 75.12, 40.884],
  ["M6", 77.68, 40.884],
  ["M6", 80.24, 40.884],
  ["M6", 82.8, 40.884],
  ["M6", 85.36, 40.884],
  ["M6", 87.92, 40.884],
  ["M6", 90.48, 40.884],
  ["M6", 93.04, 40.884],
  ["M6", 95.6, 40.884],
  ["M6", 3.44, 45.204],
  ["M6", 6, 45.204],
  ["M6", 8.56, 45.204],
  ["M6", 11.12, 45.204],
  ["M6", 13.68, 45.204],
  ["M6", 16.24, 45.204],
  ["M6", 18.8, 45.204],
  ["M6", 21.36, 45.204],
  ["M6", 23.92, 45.204],
  ["M6", 26.48, 45.204],
  ["M6", 29.04, 45.204],
  ["M6", 31.6, 45.204],
  ["M6", 34.16, 45.204],
  ["M6", 36.72, 45.204],
  ["M6", 39.28, 45.204],
  ["M6", 41.84, 45.204],
  ["M6", 44.4, 45.204],
  ["M6", 46.96, 45.204],
  ["M6", 49.52, 45.204],
  ["M6", 52.08, 45.204],
  ["M6", 54.64, 45.204],
  ["M6", 57.2, 45.204],
  ["M6", 59.76, 45.204],
  ["M6", 62.32, 45.204],
  ["M6", 64.88, 45.204],
  ["M6", 67.44, 45.204],
  ["M6", 70, 45.204],
  ["M6", 72.56, 45.204],
  ["M6", 75.12, 45.204],
  ["M6", 77.68, 45.204],
  ["M6", 80.24, 45.204],
  ["M6", 82.8, 45.204],
  ["M6", 85.36, 45.204],
  ["M6", 87.92, 45.204],
  ["M6", 90.48, 45.204],
  ["M6", 93.04, 45.204],
  ["M6", 95.6, 45.204],
  ["M6", 3.44, 49.524],
  ["M6", 6, 49.524],
  ["M6", 8.56, 49.524],
  ["M6", 11.12, 49.524],
  ["M6", 13.68, 49.524],
  ["M6", 16.24, 49.524],
  ["M6", 18.8, 49.524],
  ["M6", 21.36, 49.524],
  ["M6", 23.92, 49.524],
  ["M6", 26.48, 49.524],
  ["M6", 29.04, 49.524],
  ["M6", 31.6, 49.524],
  ["M6", 34.16, 49.524],
  ["M6", 36.72, 49.524],
  ["M6", 39.28, 49.524],
  ["M6", 41.84, 49.524],
  ["M6", 44.4, 49.524],
  ["M6", 46.96, 49.524],
  ["M6", 49.52, 49.524],
  ["M6", 52.08, 49.524],
  ["M6", 54.64, 49.524],
  ["M6", 57.2, 49.524],
  ["M6", 59.76, 49.524],
  ["M6", 62.32, 49.524],
  ["M6", 64.88, 49.524],
  ["M6", 67.44, 49.524],
  ["M6", 70, 49.524],
  ["M6", 72.56, 49.524],
  ["M6", 75.12, 49.524],
  ["M6", 77.68, 49.524],
  ["M6", 80.24, 49.524],
  ["M6", 82.8, 49.524],
  ["M6", 85.36, 49.524],
  ["M6", 87.92, 49.524],
  ["M6", 90.48, 49.524],
  ["M6", 93.04, 49.524],
  ["M6", 95.6, 49.524],
  ["M6", 3.44, 53.844],
  ["M6", 6, 53.844],
  ["M6", 8.56, 53.844],
  ["M6", 11.12, 53.844],
  ["M6", 13.68, 53.844],
  ["M6", 16.24, 53.844],
  ["M6", 18.8, 53.844],
  ["M6", 21.36, 53.844],
  ["M6", 23.92, 53.844],
  ["M6", 26.48, 53.844],
  ["M6", 29.04, 53.844],
  ["M6", 31.6, 53.844],
  ["M6", 34.16, 53.844],
  ["M6", 36.72, 53.844],
  ["M6", 39.28, 53.844],
  ["M6", 41.84, 53.844],
  ["M6", 44.4, 53.844],
  ["M6", 46.96, 53.844],
  ["M6", 49.52, 53.844],
  ["M6", 52.08, 53.844],
  ["M6", 54.64, 53.844],
  ["M6", 57.2, 53.844],
  ["M6", 59.76, 53.844],
  ["M6", 62.32, 53.844],
  ["M6", 64.88, 53.844],
  ["M6", 67.44, 53.844],
  ["M6", 70, 53.844],
  ["M6", 72.56, 53.844],
  ["M6", 75.12, 53.844],
  ["M6", 77.68, 53.844],
  ["M6", 80.24, 53.844],
  ["M6", 82.8, 53.844],
  ["M6", 85.36, 53.844],
  ["M6", 87.92, 53.844],
  ["M6", 90.48, 53.844],
  ["M6", 93.04, 53.844],
  ["M6", 95.6, 53.844],
  ["M6", 3.44, 58.164],
  ["M6", 6, 58.164],
  ["M6", 8.56, 58.164],
  ["M6", 11.12, 58.164],
  ["M6", 13.68, 58.164],
  ["M6", 16.24, 58.164],
  ["M6", 18.8, 58.164],
  ["M6", 21.36, 58.164],
  ["M6", 23.92, 58.164],
  ["M6", 26.48, 58.164],
  ["M6", 29.04, 58.164],
  ["M6", 31.6, 58.164],
  ["M6", 34.16, 58.164],
  ["M6", 36.72, 58.164],
  ["M6", 39.28, 58.164],
  ["M6", 41.84, 58.164],
  ["M6", 44.4, 58.164],
  ["M6", 46.96, 58.164],
  ["M6", 49.52, 58.164],
  ["M6", 52.08, 58.164],
  ["M6", 54.64, 58.164],
  ["M6", 57.2, 58.164],
  ["M6", 59.76, 58.164],
  ["M6", 62.32, 58.164],
  ["M6", 64.88, 58.164],
  ["M6", 67.44, 58.164],
  ["M6", 70, 58.164],
  ["M6", 72.56, 58.164],
  ["M6", 75.12, 58.164],
  ["M6", 77.68, 58.164],
  ["M6", 80.24, 58.164],
  ["M6", 82.8, 58.164],
  ["M6", 85.36, 58.164],
  ["M6", 87.92, 58.164],
  ["M6", 90.48, 58.164],
  ["M6", 93.04, 58.164],
  ["M6", 95.6, 58.164],
  ["M6", 3.44, 62.484],
  ["M6", 6, 62.484],
  ["M6", 8.56, 62.484],
  ["M6", 11.12, 62.484],
  ["M6", 13.68, 62.484],
  ["M6", 16.24, 62.484],
  ["M6", 18.8, 62.484],
  ["M6", 21.36, 62.484],
  ["M6", 23.92, 62.484],
  ["M6", 26.48, 62.484],
  ["M6", 29.04, 62.484],
  ["M6", 31.6, 62.484],
  ["M6", 34.16, 62.484],
  ["M6", 36.72, 62.484],
  ["M6", 39.28, 62.484],
  ["M6", 41.84, 62.484],
  ["M6", 44.4, 62.484],
  ["M6", 46.96, 62.484],
  ["M6", 49.52, 62.484],
  ["M6", 52.08, 62.484],
  ["M6", 54.64, 62.484],
  ["M6", 57.2, 62.484],
  ["M6", 59.76, 62.484],
  ["M6", 62.32, 62.484],
  ["M6", 64.88, 62.484],
  ["M6", 67.44, 62.484],
  ["M6", 70, 62.484],
  ["M6", 72.56, 62.484],
  ["M6", 75.12, 62.484],
  ["M6", 77.68, 62.484],
  ["M6", 80.24, 62.484],
  ["M6", 82.8, 62.484],
  ["M6", 85.36, 62.484],
  ["M6", 87.92, 62.484],
  ["M6", 90.48, 62.484],
  ["M6", 93.04, 62.484],
  ["M6", 95.6, 62.484],
  ["M6", 3.44, 66.804],
  ["M6", 6, 66.804],
  ["M6", 8.56, 66.804],
  ["M6", 11.12, 66.804],
  ["M6", 13.68, 66.804],
  ["M6", 16.24, 66.804],
  ["M6", 18.8, 66.804],
  ["M6", 21.36, 66.804],
  ["M6", 23.92, 66.804],
  ["M6", 26.48, 66.804],
  ["M6", 29.04, 66.804],
  ["M6", 31.6, 66.804],
  ["M6", 34.16, 66.804],
  ["M6", 36.72, 66.804],
  ["M6", 39.28, 66.804],
  ["M6", 41.84, 66.804],
  ["M6", 44.4, 66.804],
  ["M6", 46.96, 66.804],
  ["M6", 49.52, 66.804],
  ["M6", 52.08, 66.804],
  ["M6", 54.64, 66.804],
  ["M6", 57.2, 66.804],
  ["M6", 59.76, 66.804],
  ["M6", 62.32, 66.804],
  ["M6", 64.88, 66.804],
  ["M6", 67.44, 66.804],
  ["M6", 70, 66.804],
  ["M6", 72.56, 66.804],
  ["M6", 75.12, 66.804],
  ["M6", 77.68, 66.804],
  ["M6", 80.24, 66.804],
  ["M6", 82.8, 66.804],
  ["M6", 85.36, 66.804],
  ["M6", 87.92, 66.804],
  ["M6", 90.48, 66.804],
  ["M6", 93.04, 66.804],
  ["M6", 95.6, 66.804],
  ["M6", 3.44, 71.124],
  ["M6", 6, 71.124],
  ["M6", 8.56, 71.124],
  ["M6", 11.12, 71.124],
  ["M6", 13.68, 71.124],
  ["M6", 16.24, 71.124],
  ["M6", 18.8, 71.124],
  ["M6", 21.36, 71.124],
  ["M6", 23.92, 71.124],
  ["M6", 26.48, 71.124],
  ["M6", 29.04, 71.124],
  ["M6", 31.6, 71.124],
  ["M6", 34.16, 71.124],
  ["M6", 36.72, 71.124],
  ["M6", 39.28, 71.124],
  ["M6", 41.84, 71.124],
  ["M6", 44.4, 71.124],
  ["M6", 46.96, 71.124],
  ["M6", 49.52, 71.124],
  ["M6", 52.08, 71.124],
  ["M6", 54.64, 71.124],
  ["M6", 57.2, 71.124],
  ["M6", 59.76, 71.124],
  ["M6", 62.32, 71.124],
  ["M6", 64.88, 71.124],
  ["M6", 67.44, 71.124],
  ["M6", 70, 71.124],
  ["M6", 72.56, 71.124],
  ["M6", 75.12, 71.124],
  ["M6", 77.68, 71.124],
  ["M6", 80.24, 71.124],
  ["M6", 82.8, 71.124],
  ["M6", 85.36, 71.124],
  ["M6", 87.92, 71.124],
  ["M6", 90.48, 71.124],
  ["M6", 93.04, 71.124],
  ["M6", 95.6, 71.124],
  ["M6", 3.44, 75.444],
  ["M6", 6, 75.444],
  ["M6", 8.56, 75.444],
  ["M6", 11.12, 75.444],
  ["M6", 13.68, 75.444],
  ["M6", 16.24, 75.444],
  ["M6", 18.8, 75.444],
  ["M6", 21.36, 75.444],
  ["M6", 23.92, 75.444],
  ["M6", 26.48, 75.444],
  ["M6", 29.04, 75.444],
  ["M6", 31.6, 75.444],
  ["M6", 34.16, 75.444],
  ["M6", 36.72, 75.444],
  ["M6", 39.28, 75.444],
  ["M6", 41.84, 75.444],
  ["M6", 44.4, 75.444],
  ["M6", 46.96, 75.444],
  ["M6", 49.52, 75.444],
  ["M6", 52.08, 75.444],
  ["M6", 54.64, 75.444],
  ["M6", 57.2, 75.444],
  ["M6", 59.76, 75.444],
  ["M6", 62.32, 75.444],
  ["M6", 64.88, 75.444],
  ["M6", 67.44, 75.444],
  ["M6", 70, 75.444],
  ["M6", 72.56, 75.444],
  ["M6", 75.12, 75.444],
  ["M6", 77.68, 75.444],
  ["M6", 80.24, 75.444],
  ["M6", 82.8, 75.444],
  ["M6", 85.36, 75.444],
  ["M6", 87.92, 75.444],
  ["M6", 90.48, 75.444],
  ["M6", 93.04, 75.444],
  ["M6", 95.6, 75.444],
  ["M6", 3.44, 79.764],
  ["M6", 6, 79.764],
  ["M6", 8.56, 79.764],
  ["M6", 11.12, 79.764],
  ["M6", 13.68, 79.764],
  ["M6", 16.24, 79.764],
  ["M6", 18.8, 79.764],
  ["M6", 21.36, 79.764],
  ["M6", 23.92, 79.764],
  ["M6", 26.48, 79.764],
  ["M6", 29.04, 79.764],
  ["M6", 31.6, 79.764],
  ["M6", 34.16, 79.764],
  ["M6", 36.72, 79.764],
  ["M6", 39.28, 79.764],
  ["M6", 41.84, 79.764],
  ["M6", 44.4, 79.764],
  ["M6", 46.96, 79.764],
  ["M6", 49.52, 79.764],
  ["M6", 52.08, 79.764],
  ["M6", 54.64, 79.764],
  ["M6", 57.2, 79.764],
  ["M6", 59.76, 79.764],
  ["M6", 62.32, 79.764],
  ["M6", 64.88, 79.764],
  ["M6", 67.44, 79.764],
  ["M6", 70, 79.764],
  ["M6", 72.56, 79.764],
  ["M6", 75.12, 79.764],
  ["M6", 77.68, 79.764],
  ["M6", 80.24, 79.764],
  ["M6", 82.8, 79.764],
  ["M6", 85.36, 79.764],
  ["M6", 87.92, 79.764],
  ["M6", 90.48, 79.764],
  ["M6", 93.04, 79.764],
  ["M6", 95.6, 79.764],
  ["M6", 3.44, 84.084],
  ["M6", 6, 84.084],
  ["M6", 8.56, 84.084],
  ["M6", 11.12, 84.084],
  ["M6", 13.68, 84.084],
  ["M6", 16.24, 84.084],
  ["M6", 18.8, 84.084],
  ["M6", 21.36, 84.084],
  ["M6", 23.92, 84.084],
  ["M6", 26.48, 84.084],
  ["M6", 29.04, 84.084],
  ["M6", 31.6, 84.084],
  ["M6", 34.16, 84.084],
  ["M6", 36.72, 84.084],
  ["M6", 39.28, 84.084],
  ["M6", 41.84, 84.084],
  ["M6", 44.4, 84.084],
  ["M6", 46.96, 84.084],
  ["M6", 49.52, 84.084],
  ["M6", 52.08, 84.084],
  ["M6", 54.64, 84.084],
  ["M6", 57.2, 84.084],
  ["M6", 59.76, 84.084],
  ["M6", 62.32, 84.084],
  ["M6", 64.88, 84.084],
  ["M6", 67.44, 84.084],
  ["M6", 70, 84.084],
  ["M6", 72.56, 84.084],
  ["M6", 75.12, 84.084],
  ["M6", 77.68, 84.084],
  ["M6", 80.24, 84.084],
  ["M6", 82.8, 84.084],
  ["M6", 85.36, 84.084],
  ["M6", 87.92, 84.084],
  ["M6", 90.48, 84.084],
  ["M6", 93.04, 84.084],
  ["M6", 95.6, 84.084],
  ["M6", 3.44, 88.404],
  ["M6", 6, 88.404],
  ["M6", 8.56, 88.404],
  ["M6", 11.12, 88.404],
  ["M6", 13.68, 88.404],
  ["M6", 16.24, 88.404],
  ["M6", 18.8, 88.404],
  ["M6", 21.36, 88.404],
  ["M6", 23.92, 88.404],
  ["M6", 26.48, 88.404],
  ["M6", 29.04, 88.404],
  ["M6", 31.6, 88.404],
  ["M6", 34.16, 88.404],
  ["M6", 36.72, 88.404],
  ["M6", 39.28, 88.404],
  ["M6", 41.84, 88.404],
  ["M6", 44.4, 88.404],
  ["M6", 46.96, 88.404],
  ["M6", 49.52, 88.404],
  ["M6", 52.08, 88.404],
  ["M6", 54.64, 88.404],
  ["M6", 57.2, 88.404],
  ["M6", 59.76, 88.404],
  ["M6", 62.32, 88.404],
  ["M6", 64.88, 88.404],
  ["M6", 67.44, 88.404],
  ["M6", 70, 88.404],
  ["M6", 72.56, 88.404],
  ["M6", 75.12, 88.404],
  ["M6", 77.68, 88.404],
  ["M6", 80.24, 88.404],
  ["M6", 82.8, 88.404],
  ["M6", 85.36, 88.404],
  ["M6", 87.92, 88.404],
  ["M6", 90.48, 88.404],
  ["M6", 93.04, 88.404],
  ["M6", 95.6, 88.404],
  ["M6", 3.44, 92.724],
  ["M6", 6, 92.724],
  ["M6", 8.56, 92.724],
  ["M6", 11.12, 92.724],
  ["M6", 13.68, 92.724],
  ["M6", 16.24, 92.724],
  ["M6", 18.8, 92.724],
  ["M6", 21.36, 92.724],
  ["M6", 23.92, 92.724],
  ["M6", 26.48, 92.724],
  ["M6", 29.04, 92.724],
  ["M6", 31.6, 92.724],
  ["M6", 34.16, 92.724],
  ["M6", 36.72, 92.724],
  ["M6", 39.28, 92.724],
  ["M6", 41.84, 92.724],
  ["M6", 44.4, 92.724],
  ["M6", 46.96, 92.724],
  ["M6", 49.52, 92.724],
  ["M6", 52.08, 92.724],
  ["M6", 54.64, 92.724],
  ["M6", 57.2, 92.724],
  ["M6", 59.76, 92.724],
  ["M6", 62.32, 92.724],
  ["M6", 64.88, 92.724],
  ["M6", 67.44, 92.724],
  ["M6", 70, 92.724],
  ["M6", 72.56, 92.724],
  ["M6", 75.12, 92.724],
  ["M6", 77.68, 92.724],
  ["M6", 80.24, 92.724],
  ["M6", 82.8, 92.724],
  ["M6", 85.36, 92.724],
  ["M6", 87.92, 92.724],
  ["M6", 90.48, 92.724],
  ["M6", 93.04, 92.724],
  ["M6", 95.6, 92.724],
]
sources.VSS = [
  ["M6", 2.16, 1.62],
  ["M6", 4.72, 1.62],
  ["M6", 7.28, 1.62],
  ["M6", 9.84, 1.62],
  ["M6", 12.4, 1.62],
  ["M6", 14.96, 1.62],
  ["M6", 17.52, 1.62],
  ["M6", 20.08, 1.62],
  ["M6", 22.64, 1.62],
  ["M6", 25.2, 1.62],
  ["M6", 27.76, 1.62],
  ["M6", 30.32, 1.62],
  ["M6", 32.88, 1.62],
  ["M6", 35.44, 1.62],
  ["M6", 38, 1.62],
  ["M6", 40.56, 1.62],
  ["M6", 43.12, 1.62],
  ["M6", 45.68, 1.62],
  ["M6", 48.24, 1.62],
  ["M6", 50.8, 1.62],
  ["M6", 53.36, 1.62],
  ["M6", 55.92, 1.62],
  ["M6", 58.48, 1.62],
  ["M6", 61.04, 1.62],
  ["M6", 63.6, 1.62],
  ["M6", 66.16, 1.62],
  ["M6", 68.72, 1.62],
  ["M6", 71.28, 1.62],
  ["M6", 73.84, 1.62],
  ["M6", 76.4, 1.62],
  ["M6", 78.96, 1.62],
  ["M6", 81.52, 1.62],
  ["M6", 84.08, 1.62],
  ["M6", 86.64, 1.62],
  ["M6", 89.2, 1.62],
  ["M6", 91.76, 1.62],
  ["M6", 94.32, 1.62],
  ["M6", 96.88, 1.62],
  ["M6", 2.16, 5.94],
  ["M6", 4.72, 5.94],
  ["M6", 7.28, 5.94],
  ["M6", 9.84, 5.94],
  ["M6", 12.4, 5.94],
  ["M6", 14.96, 5.94],
  ["M6", 17.52, 5.94],
  ["M6", 20.08, 5.94],
  ["M6", 22.64, 5.94],
  ["M6", 25.2, 5.94],
  ["M6", 27.76, 5.94],
  ["M6", 30.32, 5.94],
  ["M6", 32.88, 5.94],
  ["M6", 35.44, 5.94],
  ["M6", 38, 5.94],
  ["M6", 40.56, 5.94],
  ["M6", 43.12, 5.94],
  ["M6", 45.68, 5.94],
  ["M6", 48.24, 5.94],
  ["M6", 50.8, 5.94],
  ["M6", 53.36, 5.94],
  ["M6", 55.92, 5.94],
  ["M6", 58.48, 5.94],
  ["M6", 61.04, 5.94],
  ["M6", 63.6, 5.94],
  ["M6", 66.16, 5.94],
  ["M6", 68.72, 5.94],
  ["M6", 71.28, 5.94],
  ["M6", 73.84, 5.94],
  ["M6", 76.4, 5.94],
  ["M6", 78.96, 5.94],
  ["M6", 81.52, 5.94],
  ["M6", 84.08, 5.94],
  ["M6", 86.64, 5.94],
  ["M6", 89.2, 5.94],
  ["M6", 91.76, 5.94],
  ["M6", 94.32, 5.94],
  ["M6", 96.88, 5.94],
  ["M6", 2.16, 10.26],
  ["M6", 4.72, 10.26],
  ["M6", 7.28, 10.26],
  ["M6", 9.84, 10.26],
  ["M6", 12.4, 10.26],
  ["M6", 14.96, 10.26],
  ["M6", 17.52, 10.26],
  ["M6", 20.08, 10.26],
  ["M6", 22.64, 10.26],
  ["M6", 25.2, 10.26],
  ["M6", 27.76, 10.26],
  ["M6", 30.32, 10.26],
  ["M6", 32.88, 10.26],
  ["M6", 35.44, 10.26],
  ["M6", 38, 10.26],
  ["M6", 40.56, 10.26],
  ["M6", 43.12, 10.26],
  ["M6", 45.68, 10.26],
  ["M6", 48.24, 10.26],
  ["M6", 50.8, 10.26],
  ["M6", 53.36, 10.26],
  ["M6", 55.92, 10.26],
  ["M6", 58.48, 10.26],
  ["M6", 61.04, 10.26],
  ["M6", 63.6, 10.26],
  ["M6", 66.16, 10.26],
  ["M6", 68.72, 10.26],
  ["M6", 71.28, 10.26],
  ["M6", 73.84, 10.26],
  ["M6", 76.4, 10.26],
  ["M6", 78.96, 10.26],
  ["M6", 81.52, 10.26],
  ["M6", 84.08, 10.26],
  ["M6", 86.64, 10.26],
  ["M6", 89.2, 10.26],
  ["M6", 91.76, 10.26],
  ["M6", 94.32, 10.26],
  ["M6", 96.88, 10.26],
  ["M6", 2.16, 14.58],
  ["M6", 4.72, 14.58],
  ["M6", 7.28, 14.58],
  ["M6", 9.84, 14.58],
  ["M6", 12.4, 14.58],
  ["M6", 14.96, 14.58],
  ["M6", 17.52, 14.58],
  ["M6", 20.08, 14.58],
  ["M6", 22.64, 14.58],
  ["M6", 25.2, 14.58],
  ["M6", 27.76, 14.58],
  ["M6", 30.32, 14.58],
  ["M6", 32.88, 14.58],
  ["M6", 35.44, 14.58],
  ["M6", 38, 14.58],
  ["M6", 40.56, 14.58],
  ["M6", 43.12, 14.58],
  ["M6", 45.68, 14.58],
  ["M6", 48.24, 14.58],
  ["M6", 50.8, 14.58],
  ["M6", 53.36, 14.58],
  ["M6", 55.92, 14.58],
  ["M6", 58.48, 14.58],
  ["M6", 61.04, 14.58],
  ["M6", 63.6, 14.58],
  ["M6", 66.16, 14.58],
  ["M6", 68.72, 14.58],
  ["M6", 71.28, 14.58],
  ["M6", 73.84, 14.58],
  ["M6", 76.4, 14.58],
  ["M6", 78.96, 14.58],
  ["M6", 81.52, 14.58],
  ["M6", 84.08, 14.58],
  ["M6", 86.64, 14.58],
  ["M6", 89.2, 14.58],
  ["M6", 91.76, 14.58],
  ["M6", 94.32, 14.58],
  ["M6", 96.88, 14.58],
  ["M6", 2.16, 18.9],
  ["M6", 4.72, 18.9],
  ["M6", 7.28, 18.9],
  ["M6", 9.84, 18.9],
  ["M6", 12.4, 18.9],
  ["M6", 14.96, 18.9],
  ["M6", 17.52, 18.9],
  ["M6", 20.08, 18.9],
  ["M6", 22.64, 18.9],
  ["M6", 25.2, 18.9],
  ["M6", 27.76, 18.9],
  ["M6", 30.32, 18.9],
  ["M6", 32.88, 18.9],
  ["M6", 35.44, 18.9],
  ["M6", 38, 18.9],
  ["M6", 40.56, 18.9],
  ["M6", 43.12, 18.9],
  ["M6", 45.68, 18.9],
  ["M6", 48.24, 18.9],
  ["M6", 50.8, 18.9],
  ["M6", 53.36, 18.9],
  ["M6", 55.92, 18.9],
  ["M6", 58.48, 18.9],
  ["M6", 61.04, 18.9],
  ["M6", 63.6, 18.9],
  ["M6", 66.16, 18.9],
  ["M6", 68.72, 18.9],
  ["M6", 71.28, 18.9],
  ["M6", 73.84, 18.9],
  ["M6", 76.4, 18.9],
  ["M6", 78.96, 18.9],
  ["M6", 81.52, 18.9],
  ["M6", 84.08, 18.9],
  ["M6", 86.64, 18.9],
  ["M6", 89.2, 18.9],
  ["M6", 91.76, 18.9],
  ["M6", 94.32, 18.9],
  ["M6", 96.88, 18.9],
  ["M6", 2.16, 23.22],
  ["M6", 4.72, 23.22],
  ["M6", 7.28, 23.22],
  ["M6", 9.84, 23.22],
  ["M6", 12.4, 23.22],
  ["M6", 14.96, 23.22],
  ["M6", 17.52, 23.22],
  ["M6", 20.08, 23.22],
  ["M6", 22.64, 23.22],
  ["M6", 25.2, 23.22],
  ["M6", 27.76, 23.22],
  ["M6", 30.32, 23.22],
  ["M6", 32.88, 23.22],
  ["M6", 35.44, 23.22],
  ["M6", 38, 23.22],
  ["M6", 40.56, 23.22],
  ["M6", 43.12, 23.22],
  ["M6", 45.68, 23.22],
  ["M6", 48.24, 23.22],
  ["M6", 50.8, 23.22],
  ["M6", 53.36, 23.22],
  ["M6", 55.92, 23.22],
  ["M6", 58.48, 23.22],
  ["M6", 61.04, 23.22],
  ["M6", 63.6, 23.22],
  ["M6", 66.16, 23.22],
  ["M6", 68.72, 23.22],
  ["M6", 71.28, 23.22],
  ["M6", 73.84, 23.22],
  ["M6", 76.4, 23.22],
  ["M6", 78.96, 23.22],
  ["M6", 81.52, 23.22],
  ["M6", 84.08, 23.22],
  ["M6", 86.64, 23.22],
  ["M6", 89.2, 23.22],
  ["M6", 91.76, 23.22],
  ["M6", 94.32, 23.22],
  ["M6", 96.88, 23.22],
  ["M6", 2.16, 27.54],
  ["M6", 4.72, 27.54],
  ["M6", 7.28, 27.54],
  ["M6", 9.84, 27.54],
  ["M6", 12.4, 27.54],
  ["M6", 14.96, 27.54],
  ["M6", 17.52, 27.54],
  ["M6", 20.08, 27.54],
  ["M6", 22.64, 27.54],
  ["M6", 25.2, 27.54],
  ["M6", 27.76, 27.54],
  ["M6", 30.32, 27.54],
  ["M6", 32.88, 27.54],
  ["M6", 35.44, 27.54],
  ["M6", 38, 27.54],
  ["M6", 40.56, 27.54],
  ["M6", 43.12, 27.54],
  ["M6", 45.68, 27.54],
  ["M6", 48.24, 27.54],
  ["M6", 50.8, 27.54],
  ["M6", 53.36, 27.54],
  ["M6", 55.92, 27.54],
  ["M6", 58.48, 27.54],
  ["M6", 61.04, 27.54],
  ["M6", 63.6, 27.54],
  ["M6", 66.16, 27.54],
  ["M6", 68.72, 27.54],
  ["M6", 71.28, 27.54],
  ["M6", 73.84, 27.54],
  ["M6", 76.4, 27.54],
  ["M6", 78.96, 27.54],
  ["M6", 81.52, 27.54],
  ["M6", 84.08, 27.54],
  ["M6", 86.64, 27.54],
  ["M6", 89.2, 27.54],
  ["M6", 91.76, 27.54],
  ["M6", 94.32, 27.54],
  ["M6", 96.88, 27.54],
  ["M6", 2.16, 31.86],
  ["M6", 4.72, 31.86],
  ["M6", 7.28, 31.86],
  ["M6", 9.84, 31.86],
  ["M6", 12.4, 31.86],
  ["M6", 14.96, 31.86],
  ["M6", 17.52, 31.86],
  ["M6", 20.08, 31.86],
  ["M6", 22.64, 31.86],
  ["M6", 25.2, 31.86],
  ["M6", 27.76, 31.86],
  ["M6", 30.32, 31.86],
  ["M6", 32.88, 31.86],
  ["M6", 35.44, 31.86],
  ["M6", 38, 31.86],
  ["M6", 40.56, 31.86],
  ["M6", 43.12, 31.86],
  ["M6", 45.68, 31.86],
  ["M6", 48.24, 31.86],
  ["M6", 50.8, 31.86],
  ["M6", 53.36, 31.86],
  ["M6", 55.92, 31.86],
  ["M6", 58.48, 31.86],
  ["M6", 61.04, 31.86],
  ["M6", 63.6, 31.86],
  ["M6", 66.16, 31.86],
  ["M6", 68.72, 31.86],
  ["M6", 71.28, 31.86],
  ["M6", 73.84, 31.86],
  ["M6", 76.4, 31.86],
  ["M6", 78.96, 31.86],
  ["M6", 81.52, 31.86],
  ["M6", 84.08, 31.86],
  ["M6", 86.64, 31.86],
  ["M6", 89.2, 31.86],
  ["M6", 91.76, 31.86],
  ["M6", 94.32, 31.86],
  ["M6", 96.88, 31.86],
  ["M6", 2.16, 36.18],
  ["M6", 4.72, 36.18],
  ["M6", 7.28, 36.18],
  ["M6", 9.84, 36.18],
  ["M6", 12.4, 36.18],
  ["M6", 14.96, 36.18],
  ["M6", 17.52, 36.18],
  ["M6", 20.08, 36.18],
  ["M6", 22.64, 36.18],
  ["M6", 25.2, 36.18],
  ["M6", 27.76, 36.18],
  ["M6", 30.32, 36.18],
  ["M6", 32.88, 36.18],
  ["M6", 35.44, 36.18],
  ["M6", 38, 36.18],
  ["M6", 40.56, 36.18],
  ["M6", 43.12, 36.18],
  ["M6", 45.68, 36.18],
  ["M6", 48.24, 36.18],
  ["M6", 50.8, 36.18],
  ["M6", 53.36, 36.18],
  ["M6", 55.92, 36.18],
  ["M6", 58.48, 36.18],
  ["M6", 61.04, 36.18],
  ["M6", 63.6, 36.18],
  ["M6", 66.16, 36.18],
  ["M6", 68.72, 36.18],
  ["M6", 71.28, 36.18],
  ["M6", 73.84, 36.18],
  ["M6", 76.4, 36.18],
  ["M6", 78.96, 36.18],
  ["M6", 81.52, 36.18],
  ["M6", 84.08, 36.18],
  ["M6", 86.64, 36.18],
  ["M6", 89.2, 36.18],
  ["M6", 91.76, 36.18],
  ["M6", 94.32, 36.18],
  ["M6", 96.88, 36.18],
  ["M6", 2.16, 40.5],
  ["M6", 4.72, 40.5],
  ["M6", 7.28, 40.5],
  ["M6", 9.84, 40.5],
  ["M6", 12.4, 40.5],
  ["M6", 14.96, 40.5],
  ["M6", 17.52, 40.5],
  ["M6", 20.08, 40.5],
  ["M6", 22.64, 40.5],
  ["M6", 25.2, 40.5],
  ["M6", 27.76, 40.5],
  ["M6", 30.32, 40.5],
  ["M6", 32.88, 40.5],
  ["M6", 35.44, 40.5],
  ["M6", 38, 40.5],
  ["M6", 40.56, 40.5],
  ["M6", 43.12, 40.5],
  ["M6", 45.68, 40.5],
  ["M6", 48.24, 40.5],
  ["M6", 50.8, 40.5],
  ["M6", 53.36, 40.5],
  ["M6", 55.92, 40.5],
  ["M6", 58.48, 40.5],
  ["M6", 61.04, 40.5],
  ["M6", 63.6, 40.5],
  ["M6", 66.16, 40.5],
  ["M6", 68.72, 40.5],
  ["M6", 71.28, 40.5],
  ["M6", 73.84, 40.5],
  ["M6", 76.4, 40.5],
  ["M6", 78.96, 40.5],
  ["M6", 81.52, 40.5],
  ["M6", 84.08, 40.5],
  ["M6", 86.64, 40.5],
  ["M6", 89.2, 40.5],
  ["M6", 91.76, 40.5],
  ["M6", 94.32, 40.5],
  ["M6", 96.88, 40.5],
  ["M6", 2.16, 44.82],
  ["M6", 4.72, 44.82],
  ["M6", 7.28, 44.82],
  ["M6", 9.84, 44.82],
  ["M6", 12.4, 44.82],
  ["M6", 14.96, 44.82],
  ["M6", 17.52, 44.82],
  ["M6", 20.08, 44.82],
  ["M6", 22.64, 44.82],
  ["M6", 25.2, 44.82],
  ["M6", 27.76, 44.82],
  ["M6", 30.32, 44.82],
  ["M6", 32.88, 44.82],
  ["M6", 35.44, 44.82],
  ["M6", 38, 44.82],
  ["M6", 40.56, 44.82],
  ["M6", 43.12, 44.82],
  ["M6", 45.68, 44.82],
  ["M6", 48.24, 44.82],
  ["M6", 50.8, 44.82],
  ["M6", 53.36, 44.82],
  ["M6", 55.92, 44.82],
  ["M6", 58.48, 44.82],
  ["M6", 61.04, 44.82],
  ["M6", 63.6, 44.82],
  ["M6", 66.16, 44.82],
  ["M6", 68.72, 44.82],
  ["M6", 71.28, 44.82],
  ["M6", 73.84, 44.82],
  ["M6", 76.4, 44.82],
  ["M6", 78.96, 44.82],
  ["M6", 81.52, 44.82],
  ["M6", 84.08, 44.82],
  ["M6", 86.64, 44.82],
  ["M6", 89.2, 44.82],
  ["M6", 91.76, 44.82],
  ["M6", 94.32, 44.82],
  ["M6", 96.88, 44.82],
  ["M6", 2.16, 49.14],
  ["M6", 4.72, 49.14],
  ["M6", 7.28, 49.14],
  ["M6", 9.84, 49.14],
  ["M6", 12.4, 49.14],
  ["M6", 14.96, 49.14],
  ["M6", 17.52, 49.14],
  ["M6", 20.08, 49.14],
  ["M6", 22.64, 49.14],
  ["M6", 25.2, 49.14],
  ["M6", 27.76, 49.14],
  ["M6", 30.32, 49.14],
  ["M6", 32.88, 49.14],
  ["M6", 35.44, 49.14],
  ["M6", 38, 49.14],
  ["M6", 40.56, 49.14],
  ["M6", 43.12, 49.14],
  ["M6", 45.68, 49.14],
  ["M6", 48.24, 49.14],
  ["M6", 50.8, 49.14],
  ["M6", 53.36, 49.14],
  ["M6", 55.92, 49.14],
  ["M6", 58.48, 49.14],
  ["M6", 61.04, 49.14],
  ["M6", 63.6, 49.14],
  ["M6", 66.16, 49.14],
  ["M6", 68.72, 49.14],
  ["M6", 71.28, 49.14],
  ["M6", 73.84, 49.14],
  ["M6", 76.4, 49.14],
  ["M6", 78.96, 49.14],
  ["M6", 81.52, 49.14],
  ["M6", 84.08, 49.14],
  ["M6", 86.64, 49.14],
  ["M6", 89.2, 49.14],
  ["M6", 91.76, 49.14],
  ["M6", 94.32, 49.14],
  ["M6", 96.88, 49.14],
  ["M6", 2.16, 53.46],
  ["M6", 4.72, 53.46],
  ["M6", 7.28, 53.46],
  ["M6", 9.84, 53.46],
  ["M6", 12.4, 53.46],
  ["M6", 14.96, 53.46],
  ["M6", 17.52, 53.46],
  ["M6", 20.08, 53.46],
  ["M6", 22.64, 53.46],
  ["M6", 25.2, 53.46],
  ["M6", 27.76, 53.46],
  ["M6", 30.32, 53.46],
  ["M6", 32.88, 53.46],
  ["M6", 35.44, 53.46],
  ["M6", 38, 53.46],
  ["M6", 40.56, 53.46],
  ["M6", 43.12, 53.46],
  ["M6", 45.68, 53.46],
  ["M6", 48.24, 53.46],
  ["M6", 50.8, 53.46],
  ["M6", 53.36, 53.46],
  ["M6", 55.92, 53.46],
  ["M6", 58.48, 53.46],
  ["M6", 61.04, 53.46],
  ["M6", 63.6, 53.46],
  ["M6", 66.16, 53.46],
  ["M6", 68.72, 53.46],
  ["M6", 71.28, 53.46],
  ["M6", 73.84, 53.46],
  ["M6", 76.4, 53.46],
  ["M6", 78.96, 53.46],
  ["M6", 81.52, 53.46],
  ["M6", 84.08, 53.46],
  ["M6", 86.64, 53.46],
  ["M6", 89.2, 53.46],
  ["M6", 91.76, 53.46],
  ["M6", 94.32, 53.46],
  ["M6", 96.88, 53.46],
  ["M6", 2.16, 57.78],
  ["M6", 4.72, 57.78],
  ["M6", 7.28, 57.78],
  ["M6", 9.84, 57.78],
  ["M6", 12.4, 57.78],
  ["M6", 14.96, 57.78],
  ["M6", 17.52, 57.78],
  ["M6", 20.08, 57.78],
  ["M6", 22.64, 57.78],
  ["M6", 25.2, 57.78],
  ["M6", 27.76, 57.78],
  ["M6", 30.32, 57.78],
  ["M6", 32.88, 57.78],
  ["M6", 35.44, 57.78],
  ["M6", 38, 57.78],
  ["M6", 40.56, 57.78],
  ["M6", 43.12, 57.78],
  ["M6", 45.68, 57.78],
  ["M6", 48.24, 57.78],
  ["M6", 50.8, 57.78],
  ["M6", 53.36, 57.78],
  ["M6", 55.92, 57.78],
  ["M6", 58.48, 57.78],
  ["M6", 61.04, 57.78],
  ["M6", 63.6, 57.78],
  ["M6", 66.16, 57.78],
  ["M6", 68.72, 57.78],
  ["M6", 71.28, 57.78],
  ["M6", 73.84, 57.78],
  ["M6", 76.4, 57.78],
  ["M6", 78.96, 57.78],
  ["M6", 81.52, 57.78],
  ["M6", 84.08, 57.78],
  ["M6", 86.64, 57.78],
  ["M6", 89.2, 57.78],
  ["M6", 91.76, 57.78],
  ["M6", 94.32, 57.78],
  ["M6", 96.88, 57.78],
  ["M6", 2.16, 62.1],
  ["M6", 4.72, 62.1],
  ["M6", 7.28, 62.1],
  ["M6", 9.84, 62.1],
  ["M6", 12.4, 62.1],
  ["M6", 14.96, 62.1],
  ["M6", 17.52, 62.1],
  ["M6", 20.08, 62.1],
  ["M6", 22.64, 62.1],
  ["M6", 25.2, 62.1],
  ["M6", 27.76, 62.1],
  ["M6", 30.32, 62.1],
  ["M6", 32.88, 62.1],
  ["M6", 35.44, 62.1],
  ["M6", 38, 62.1],
  ["M6", 40.56, 62.1],
  ["M6", 43.12, 62.1],
  ["M6", 45.68, 62.1],
  ["M6", 48.24, 62.1],
  ["M6", 50.8, 62.1],
  ["M6", 53.36, 62.1],
  ["M6", 55.92, 62.1],
  ["M6", 58.48, 62.1],
  ["M6", 61.04, 62.1],
  ["M6", 63.6, 62.1],
  ["M6", 66.16, 62.1],
  ["M6", 68.72, 62.1],
  ["M6", 71.28, 62.1],
  ["M6", 73.84, 62.1],
  ["M6", 76.4, 62.1],
  ["M6", 78.96, 62.1],
  ["M6", 81.52, 62.1],
  ["M6", 84.08, 62.1],
  ["M6", 86.64, 62.1],
  ["M6", 89.2, 62.1],
  ["M6", 91.76, 62.1],
  ["M6", 94.32, 62.1],
  ["M6", 96.88, 62.1],
  ["M6", 2.16, 66.42],
  ["M6", 4.72, 66.42],
  ["M6", 7.28, 66.42],
  ["M6", 9.84, 66.42],
  ["M6", 12.4, 66.42],
  ["M6", 14.96, 66.42],
  ["M6", 17.52, 66.42],
  ["M6", 20.08, 66.42],
  ["M6", 22.64, 66.42],
  ["M6", 25.2, 66.42],
  ["M6", 27.76, 66.42],
  ["M6", 30.32, 66.42],
  ["M6", 32.88, 66.42],
  ["M6", 35.44, 66.42],
  ["M6", 38, 66.42],
  ["M6", 40.56, 66.42],
  ["M6", 43.12, 66.42],
  ["M6", 45.68, 66.42],
  ["M6", 48.24, 66.42],
  ["M6", 50.8, 66.42],
  ["M6", 53.36, 66.42],
  ["M6", 55.92, 66.42],
  ["M6", 58.48, 66.42],
  ["M6", 61.04, 66.42],
  ["M6", 63.6, 66.42],
  ["M6", 66.16, 66.42],
  ["M6", 68.72, 66.42],
  ["M6", 71.28, 66.42],
  ["M6", 73.84, 66.42],
  ["M6", 76.4, 66.42],
  ["M6", 78.96, 66.42],
  ["M6", 81.52, 66.42],
  ["M6", 84.08, 66.42],
  ["M6", 86.64, 66.42],
  ["M6", 89.2, 66.42],
  ["M6", 91.76, 66.42],
  ["M6", 94.32, 66.42],
  ["M6", 96.88, 66.42],
  ["M6", 2.16, 70.74],
  ["M6", 4.72, 70.74],
  ["M6", 7.28, 70.74],
  ["M6", 9.84, 70.74],
  ["M6", 12.4, 70.74],
  ["M6", 14.96, 70.74],
  ["M6", 17.52, 70.74],
  ["M6", 20.08, 70.74],
  ["M6", 22.64, 70.74],
  ["M6", 25.2, 70.74],
  ["M6", 27.76, 70.74],
  ["M6", 30.32, 70.74],
  ["M6", 32.88, 70.74],
  ["M6", 35.44, 70.74],
  ["M6", 38, 70.74],
  ["M6", 40.56, 70.74],
  ["M6", 43.12, 70.74],
  ["M6", 45.68, 70.74],
  ["M6", 48.24, 70.74],
  ["M6", 50.8, 70.74],
  ["M6", 53.36, 70.74],
  ["M6", 55.92, 70.74],
  ["M6", 58.48, 70.74],
  ["M6", 61.04, 70.74],
  ["M6", 63.6, 70.74],
  ["M6", 66.16, 70.74],
  ["M6", 68.72, 70.74],
  ["M6", 71.28, 70.74],
  ["M6", 73.84, 70.74],
  ["M6", 76.4, 70.74],
  ["M6", 78.96, 70.74],
  ["M6", 81.52, 70.74],
  ["M6", 84.08, 70.74],
  ["M6", 86.64, 70.74],
  ["M6", 89.2, 70.74],
  ["M6", 91.76, 70.74],
  ["M6", 94.32, 70.74],
  ["M6", 96.88, 70.74],
  ["M6", 2.16, 75.06],
  ["M6", 4.72, 75.06],
  ["M6", 7.28, 75.06],
  ["M6", 9.84, 75.06],
  ["M6", 12.4, 75.06],
  ["M6", 14.96, 75.06],
  ["M6", 17.52, 75.06],
  ["M6", 20.08, 75.06],
  ["M6", 22.64, 75.06],
  ["M6", 25.2, 75.06],
  ["M6", 27.76, 75.06],
  ["M6", 30.32, 75.06],
  ["M6", 32.88, 75.06],
  ["M6", 35.44, 75.06],
  ["M6", 38, 75.06],
  ["M6", 40.56, 75.06],
  ["M6", 43.12, 75.06],
  ["M6", 45.68, 75.06],
  ["M6", 48.24, 75.06],
  ["M6", 50.8, 75.06],
  ["M6", 53.36, 75.06],
  ["M6", 55.92, 75.06],
  ["M6", 58.48, 75.06],
  ["M6", 61.04, 75.06],
  ["M6", 63.6, 75.06],
  ["M6", 66.16, 75.06],
  ["M6", 68.72, 75.06],
  ["M6", 71.28, 75.06],
  ["M6", 73.84, 75.06],
  ["M6", 76.4, 75.06],
  ["M6", 78.96, 75.06],
  ["M6", 81.52, 75.06],
  ["M6", 84.08, 75.06],
  ["M6", 86.64, 75.06],
  ["M6", 89.2, 75.06],
  ["M6", 91.76, 75.06],
  ["M6", 94.32, 75.06],
  ["M6", 96.88, 75.06],
  ["M6", 2.16, 79.38],
  ["M6", 4.72, 79.38],
  ["M6", 7.28, 79.38],
  ["M6", 9.84, 79.38],
  ["M6", 12.4, 79.38],
  ["M6", 14.96, 79.38],
  ["M6", 17.52, 79.38],
  ["M6", 20.08, 79.38],
  ["M6", 22.64, 79.38],
  ["M6", 25.2, 79.38],
  ["M6", 27.76, 79.38],
  ["M6", 30.32, 79.38],
  ["M6", 32.88, 79.38],
  ["M6", 35.44, 79.38],
  ["M6", 38, 79.38],
  ["M6", 40.56, 79.38],
  ["M6", 43.12, 79.38],
  ["M6", 45.68, 79.38],
  ["M6", 48.24, 79.38],
  ["M6", 50.8, 79.38],
  ["M6", 53.36, 79.38],
  ["M6", 55.92, 79.38],
  ["M6", 58.48, 79.38],
  ["M6", 61.04, 79.38],
  ["M6", 63.6, 79.38],
  ["M6", 66.16, 79.38],
  ["M6", 68.72, 79.38],
  ["M6", 71.28, 79.38],
  ["M6", 73.84, 79.38],
  ["M6", 76.4, 79.38],
  ["M6", 78.96, 79.38],
  ["M6", 81.52, 79.38],
  ["M6", 84.08, 79.38],
  ["M6", 86.64, 79.38],
  ["M6", 89.2, 79.38],
  ["M6", 91.76, 79.38],
  ["M6", 94.32, 79.38],
  ["M6", 96.88, 79.38],
  ["M6", 2.16, 83.7],
  ["M6", 4.72, 83.7],
  ["M6", 7.28, 83.7],
  ["M6", 9.84, 83.7],
  ["M6", 12.4, 83.7],
  ["M6", 14.96, 83.7],
  ["M6", 17.52, 83.7],
  ["M6", 20.08, 83.7],
  ["M6", 22.64, 83.7],
  ["M6", 25.2, 83.7],
  ["M6", 27.76, 83.7],
  ["M6", 30.32, 83.7],
  ["M6", 32.88, 83.7],
  ["M6", 35.44, 83.7],
  ["M6", 38, 83.7],
  ["M6", 40.56, 83.7],
  ["M6", 43.12, 83.7],
  ["M6", 45.68, 83.7],
  ["M6", 48.24, 83.7],
  ["M6", 50.8, 83.7],
  ["M6", 53.36, 83.7],
  ["M6", 55.92, 83.7],
  ["M6", 58.48, 83.7],
  ["M6", 61.04, 83.7],
  ["M6", 63.6, 83.7],
  ["M6", 66.16, 83.7],
  ["M6", 68.72, 83.7],
  ["M6", 71.28, 83.7],
  ["M6", 73.84, 83.7],
  ["M6", 76.4, 83.7],
  ["M6", 78.96, 83.7],
  ["M6", 81.52, 83.7],
  ["M6", 84.08, 83.7],
  ["M6", 86.64, 83.7],
  ["M6", 89.2, 83.7],
  ["M6", 91.76, 83.7],
  ["M6", 94.32, 83.7],
  ["M6", 96.88, 83.7],
  ["M6", 2.16, 88.02],
  ["M6", 4.72, 88.02],
  ["M6", 7.28, 88.02],
  ["M6", 9.84, 88.02],
  ["M6", 12.4, 88.02],
  ["M6", 14.96, 88.02],
  ["M6", 17.52, 88.02],
  ["M6", 20.08, 88.02],
  ["M6", 22.64, 88.02],
  ["M6", 25.2, 88.02],
  ["M6", 27.76, 88.02],
  ["M6", 30.32, 88.02],
  ["M6", 32.88, 88.02],
  ["M6", 35.44, 88.02],
  ["M6", 38, 88.02],
  ["M6", 40.56, 88.02],
  ["M6", 43.12, 88.02],
  ["M6", 45.68, 88.02],
  ["M6", 48.24, 88.02],
  ["M6", 50.8, 88.02],
  ["M6", 53.36, 88.02],
  ["M6", 55.92, 88.02],
  ["M6", 58.48, 88.02],
  ["M6", 61.04, 88.02],
  ["M6", 63.6, 88.02],
  ["M6", 66.16, 88.02],
  ["M6", 68.72, 88.02],
  ["M6", 71.28, 88.02],
  ["M6", 73.84, 88.02],
  ["M6", 76.4, 88.02],
  ["M6", 78.96, 88.02],
  ["M6", 81.52, 88.02],
  ["M6", 84.08, 88.02],
  ["M6", 86.64, 88.02],
  ["M6", 89.2, 88.02],
  ["M6", 91.76, 88.02],
  ["M6", 94.32, 88.02],
  ["M6", 96.88, 88.02],
  ["M6", 2.16, 92.34],
  ["M6", 4.72, 92.34],
  ["M6", 7.28, 92.34],
  ["M6", 9.84, 92.34],
  ["M6", 12.4, 92.34],
  ["M6", 14.96, 92.34],
  ["M6", 17.52, 92.34],
  ["M6", 20.08, 92.34],
  ["M6", 22.64, 92.34],
  ["M6", 25.2, 92.34],
  ["M6", 27.76, 92.34],
  ["M6", 30.32, 92.34],
  ["M6", 32.88, 92.34],
  ["M6", 35.44, 92.34],
  ["M6", 38, 92.34],
  ["M6", 40.56, 92.34],
  ["M6", 43.12, 92.34],
  ["M6", 45.68, 92.34],
  ["M6", 48.24, 92.34],
  ["M6", 50.8, 92.34],
  ["M6", 53.36, 92.34],
  ["M6", 55.92, 92.34],
  ["M6", 58.48, 92.34],
  ["M6", 61.04, 92.34],
  ["M6", 63.6, 92.34],
  ["M6", 66.16, 92.34],
  ["M6", 68.72, 92.34],
  ["M6", 71.28, 92.34],
  ["M6", 73.84, 92.34],
  ["M6", 76.4, 92.34],
  ["M6", 78.96, 92.34],
  ["M6", 81.52, 92.34],
  ["M6", 84.08, 92.34],
  ["M6", 86.64, 92.34],
  ["M6", 89.2, 92.34],
  ["M6", 91.76, 92.34],
  ["M6", 94.32, 92.34],
  ["M6", 96.88, 92.34],
  ["M6", 2.16, 96.66],
  ["M6", 4.72, 96.66],
  ["M6", 7.28, 96.66],
  ["M6", 9.84, 96.66],
  ["M6", 12.4, 96.66],
  ["M6", 14.96, 96.66],
  ["M6", 17.52, 96.66],
  ["M6", 20.08, 96.66],
  ["M6", 22.64, 96.66],
  ["M6", 25.2, 96.66],
  ["M6", 27.76, 96.66],
  ["M6", 30.32, 96.66],
  ["M6", 32.88, 96.66],
  ["M6", 35.44, 96.66],
  ["M6", 38, 96.66],
  ["M6", 40.56, 96.66],
  ["M6", 43.12, 96.66],
  ["M6", 45.68, 96.66],
  ["M6", 48.24, 96.66],
  ["M6", 50.8, 96.66],
  ["M6", 53.36, 96.66],
  ["M6", 55.92, 96.66],
  ["M6", 58.48, 96.66],
  ["M6", 61.04, 96.66],
  ["M6", 63.6, 96.66],
  ["M6", 66.16, 96.66],
  ["M6", 68.72, 96.66],
  ["M6", 71.28, 96.66],
  ["M6", 73.84, 96.66],
  ["M6", 76.4, 96.66],
  ["M6", 78.96, 96.66],
  ["M6", 81.52, 96.66],
  ["M6", 84.08, 96.66],
  ["M6", 86.64, 96.66],
  ["M6", 89.2, 96.66],
  ["M6", 91.76, 96.66],
  ["M6", 94.32, 96.66],
  ["M6", 96.88, 96.66],
]
